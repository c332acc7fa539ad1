// ============================================================================
// color.v
// Two color matrices and interpolated component tables
// ============================================================================

module color (
    input          clk,
    input          rst_n,
    input          active,
    input          scan_en,
    input          frame_start,
    input          frame_abort,
    input  [4:0]   cfg_ctrl,
    input  [125:0] cfg_csc1_m,
    input  [38:0]  cfg_csc1_off,
    input  [125:0] cfg_csc2_m,
    input  [38:0]  cfg_csc2_off,
    input          pix_valid,
    input  [37:0]  pix_data,
    input  [1:0]   pix_x,
    input  [1:0]   pix_y,
    input          tbl_stb,
    input  [2:0]   tbl_sel,
    input  [7:0]   tbl_addr,
    input          tbl_write,
    input  [45:0]  tbl_wdata,
    output         tbl_done,
    output [45:0]  tbl_rdata,
    output         cl_valid,
    output [37:0]  cl_data,
    output [1:0]   cl_x,
    output [1:0]   cl_y
);

    localparam LATENCY = 12;

    wire gclk;

    clock_gate u_cg (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // ------------------------------------------------------------------------
    // Frame settings
    // ------------------------------------------------------------------------

    reg         lut_enable;
    reg [125:0] csc1_coef;
    reg [38:0]  csc1_offset;
    reg [125:0] csc2_coef;
    reg [38:0]  csc2_offset;

    always @(posedge gclk)
        if (!rst_n) begin
            lut_enable  <= 1'b0;
            csc1_coef   <= 126'd0;
            csc1_offset <= 39'd0;
            csc2_coef   <= 126'd0;
            csc2_offset <= 39'd0;
        end else if (frame_start) begin
            lut_enable  <= cfg_ctrl[4];
            csc1_coef   <= cfg_csc1_m;
            csc1_offset <= cfg_csc1_off;
            csc2_coef   <= cfg_csc2_m;
            csc2_offset <= cfg_csc2_off;
        end

    // ------------------------------------------------------------------------
    // Valid, alpha and position alongside the data
    // ------------------------------------------------------------------------

    reg [LATENCY-1:0]   valid_pipe;
    reg [6*LATENCY-1:0] side_pipe;

    always @(posedge gclk)
        if (!rst_n || frame_abort)
            valid_pipe <= {LATENCY{1'b0}};
        else
            valid_pipe <= {valid_pipe[LATENCY-2:0], pix_valid};

    always @(posedge gclk)
        if (!rst_n)
            side_pipe <= {6*LATENCY{1'b0}};
        else
            side_pipe <= {side_pipe[6*LATENCY-7:0], pix_data[37:36], pix_x, pix_y};

    assign cl_valid = valid_pipe[LATENCY-1];
    assign cl_data[37:36] = side_pipe[6*LATENCY-1 -: 2];
    assign cl_x = side_pipe[6*LATENCY-3 -: 2];
    assign cl_y = side_pipe[6*LATENCY-5 -: 2];

    // ------------------------------------------------------------------------
    // Matrices
    // ------------------------------------------------------------------------

    wire [35:0] csc1_out;
    wire [35:0] csc2_out;

    csc_matrix u_csc1 (
        .clk      (gclk),
        .rst_n    (rst_n),
        .in_data  (pix_data[35:0]),
        .coef     (csc1_coef),
        .offset   (csc1_offset),
        .out_data (csc1_out)
    );

    csc_matrix u_csc2 (
        .clk      (gclk),
        .rst_n    (rst_n),
        .in_data  (csc1_out),
        .coef     (csc2_coef),
        .offset   (csc2_offset),
        .out_data (csc2_out)
    );

    // ------------------------------------------------------------------------
    // Table access
    // ------------------------------------------------------------------------

    reg tbl_access;
    reg tbl_wait;
    reg tbl_answer;

    always @(posedge gclk)
        if (!rst_n) begin
            tbl_access <= 1'b0;
            tbl_wait   <= 1'b0;
            tbl_answer <= 1'b0;
        end else begin
            tbl_access <= tbl_stb && (tbl_sel < 3'd3);
            tbl_wait   <= tbl_access;
            tbl_answer <= tbl_wait;
        end

    assign tbl_done = tbl_answer;

    // ------------------------------------------------------------------------
    // Component tables
    // ------------------------------------------------------------------------

    wire        pixel_read = valid_pipe[7] && lut_enable;
    wire [95:0] table_rdata;
    wire [95:0] table_word;
    wire [35:0] lut_out;
    reg  [2:0]  lookup;
    reg  [35:0] component;

    genvar c;

    generate
        for (c = 0; c < 3; c = c + 1) begin : comp
            wire       select = tbl_access && (tbl_sel[1:0] == c);
            wire       ce     = pixel_read || select;
            wire [7:0] addr   = tbl_access ? tbl_addr : csc2_out[12*(2-c)+4 +: 8];

            sram_256x32 u_lut (
                .clk   (gclk),
                .ce    (ce),
                .we    (tbl_write && select),
                .addr  (addr),
                .wdata (tbl_wdata[31:0]),
                .rdata (table_rdata[32*c +: 32])
            );

            always @(posedge gclk)
                if (!rst_n)
                    lookup[c] <= 1'b0;
                else
                    lookup[c] <= ce && !(tbl_write && select);

            lut_interp u_interp (
                .clk        (gclk),
                .rst_n      (rst_n),
                .lookup     (lookup[c]),
                .table_word (table_rdata[32*c +: 32]),
                .value      (component[12*(2-c) +: 12]),
                .word       (table_word[32*c +: 32]),
                .result     (lut_out[12*(2-c) +: 12])
            );
        end
    endgenerate

    always @(posedge gclk)
        if (!rst_n)
            component <= 36'd0;
        else
            component <= csc2_out;

    assign cl_data[35:0] = lut_out;

    wire [31:0] read_word = tbl_sel[1] ? table_word[95:64]
                          : tbl_sel[0] ? table_word[63:32]
                          : table_word[31:0];

    assign tbl_rdata = {14'd0, read_word};

endmodule
