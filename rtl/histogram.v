// ============================================================================
// histogram.v
// Luma histogram in two alternating banks
// ============================================================================

module histogram (
    input             clk,
    input             rst_n,
    input             active,
    input             scan_en,
    input             frame_start,
    input             frame_abort,
    input      [4:0]  cfg_ctrl,
    input             bl_valid,
    input      [31:0] bl_pixel,
    input             tbl_stb,
    input      [2:0]  tbl_sel,
    input      [7:0]  tbl_addr,
    input             tbl_write,
    input      [45:0] tbl_wdata,
    output            tbl_done,
    output     [45:0] tbl_rdata,
    output            hist_idle
);

    wire gclk;

    clock_gate u_cg (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // ------------------------------------------------------------------------
    // Frame settings and pixel parity
    // ------------------------------------------------------------------------

    reg hist_enable;
    reg odd_pixel;

    always @(posedge gclk)
        if (!rst_n) begin
            hist_enable <= 1'b0;
            odd_pixel   <= 1'b0;
        end else if (frame_start) begin
            hist_enable <= cfg_ctrl[3];
            odd_pixel   <= 1'b0;
        end else if (frame_abort) begin
            hist_enable <= 1'b0;
            odd_pixel   <= 1'b0;
        end else if (bl_valid) begin
            odd_pixel   <= !odd_pixel;
        end

    // ------------------------------------------------------------------------
    // Luma
    // ------------------------------------------------------------------------

    wire [17:0] luma_sum = bl_pixel[29:20] * 7'd77
                         + bl_pixel[19:10] * 8'd150
                         + bl_pixel[9:0]   * 5'd29;

    reg       luma_valid;
    reg       luma_bank;
    reg [7:0] luma;

    always @(posedge gclk)
        if (!rst_n || frame_abort) begin
            luma_valid <= 1'b0;
            luma_bank  <= 1'b0;
        end else begin
            luma_valid <= bl_valid && hist_enable;
            luma_bank  <= odd_pixel;
        end

    always @(posedge gclk)
        if (!rst_n)
            luma <= 8'd0;
        else
            luma <= luma_sum[17:10];

    // ------------------------------------------------------------------------
    // Pending write
    // ------------------------------------------------------------------------

    // A bank gets a value at most every other cycle, so one pending write
    // serves both banks: it always goes to the bank that the previous cycle
    // read, and the next read of that bank comes after it.
    reg       pending;
    reg       pending_bank;
    reg [7:0] pending_addr;

    always @(posedge gclk)
        if (!rst_n || frame_abort) begin
            pending      <= 1'b0;
            pending_bank <= 1'b0;
        end else begin
            pending      <= luma_valid;
            pending_bank <= luma_bank;
        end

    always @(posedge gclk)
        if (!rst_n)
            pending_addr <= 8'd0;
        else
            pending_addr <= luma;

    // ------------------------------------------------------------------------
    // Table access
    // ------------------------------------------------------------------------

    reg       bin_read;
    reg       bin_wait;
    reg       bin_answer;
    reg       clearing;
    reg [7:0] clear_addr;
    reg       clear_answer;

    always @(posedge gclk)
        if (!rst_n) begin
            bin_read   <= 1'b0;
            bin_wait   <= 1'b0;
            bin_answer <= 1'b0;
        end else begin
            bin_read   <= tbl_stb && (tbl_sel == 3'd5);
            bin_wait   <= bin_read;
            bin_answer <= bin_wait;
        end

    always @(posedge gclk)
        if (!rst_n) begin
            clearing     <= 1'b0;
            clear_addr   <= 8'd0;
            clear_answer <= 1'b0;
        end else begin
            clear_answer <= clearing && (clear_addr == 8'hFF);
            if (tbl_stb && (tbl_sel == 3'd6))
                clearing <= 1'b1;
            else if (clear_addr == 8'hFF)
                clearing <= 1'b0;
            if (clearing)
                clear_addr <= clear_addr + 8'd1;
        end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    wire [63:0] bank_rdata;
    wire [7:0]  read_addr = bin_read ? tbl_addr : luma;

    genvar b;

    generate
        for (b = 0; b < 2; b = b + 1) begin : bank
            wire        read   = (luma_valid && (luma_bank == b)) || bin_read;
            wire        write  = (pending && (pending_bank == b)) || clearing;
            wire [7:0]  addr   = clearing ? clear_addr : write ? pending_addr : read_addr;
            wire [23:0] count  = bank_rdata[32*b +: 24];
            wire [23:0] bumped = (count + 24'd1) | {24{&count}};

            wire [31:0] wdata = {8'd0, bumped & {24{!clearing}}};

            sram_256x32 u_bank (
                .clk   (gclk),
                .ce    (read || write),
                .we    (write),
                .addr  (addr),
                .wdata (wdata),
                .rdata (bank_rdata[32*b +: 32])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Bin sum
    // ------------------------------------------------------------------------

    reg [24:0] bin_sum;

    always @(posedge gclk)
        if (!rst_n)
            bin_sum <= 25'd0;
        else if (bin_wait)
            bin_sum <= {1'b0, bank_rdata[23:0]} + {1'b0, bank_rdata[55:32]};

    assign tbl_done  = bin_answer || clear_answer;
    assign tbl_rdata = {21'd0, bin_sum};
    assign hist_idle = !(luma_valid || pending);

endmodule
