// ============================================================================
// fifo_2clk.v
// Two-clock FIFO, 64 entries, Gray pointers
// ============================================================================

module fifo_2clk #(
    parameter WIDTH = 256
) (
    input              wclk,
    input              wrst_n,
    input              w_active,
    input              w_push,
    input  [WIDTH-1:0] w_data,
    output [6:0]       w_level,
    input              rclk,
    input              rrst_n,
    input              r_active,
    input              r_pop,
    output [WIDTH-1:0] r_data,
    output [6:0]       r_level,
    input              scan_en
);

    localparam LANES = WIDTH / 64;

    // ------------------------------------------------------------------------
    // Pointer coding
    // ------------------------------------------------------------------------

    function [6:0] binary_to_gray;
        input [6:0] binary;
        begin
            binary_to_gray = binary ^ (binary >> 1);
        end
    endfunction

    function [6:0] gray_to_binary;
        input [6:0] gray;
        integer i;
        begin
            gray_to_binary[6] = gray[6];
            for (i = 5; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
        end
    endfunction

    wire       w_gclk;
    wire       w_other_rst_n;
    wire       w_rst_n;
    wire [6:0] r_gray_w;
    wire [6:0] r_binary_w;
    wire [6:0] w_binary_next;
    reg  [6:0] w_binary;
    reg  [6:0] w_gray;
    reg  [6:0] w_level_q;

    wire       r_gclk;
    wire       r_other_rst_n;
    wire       r_rst_n;
    wire [6:0] w_gray_r;
    wire [6:0] w_binary_r;
    wire [6:0] r_binary_next;
    reg  [6:0] r_binary;
    reg  [6:0] r_gray;
    reg  [6:0] r_level_q;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    // The gate also opens while the side is in reset, because the other
    // domain's reset can arrive while this side is idle.
    clock_gate u_cg_write (
        .clk         (wclk),
        .enable      (w_active | ~w_rst_n),
        .test_enable (scan_en),
        .gclk        (w_gclk)
    );

    sync_2ff u_sync_rrst (
        .clk (wclk),
        .d   (rrst_n),
        .q   (w_other_rst_n)
    );

    sync_2ff #(
        .WIDTH (7)
    ) u_sync_rgray (
        .clk (wclk),
        .d   (r_gray),
        .q   (r_gray_w)
    );

    assign w_rst_n       = wrst_n & w_other_rst_n;
    assign r_binary_w    = gray_to_binary(r_gray_w);
    assign w_binary_next = w_binary + {6'd0, w_push};

    // Full while in reset, so that no entry is pushed
    always @(posedge w_gclk) begin
        if (!w_rst_n) begin
            w_binary  <= 7'd0;
            w_gray    <= 7'd0;
            w_level_q <= 7'd64;
        end else begin
            w_binary  <= w_binary_next;
            w_gray    <= binary_to_gray(w_binary_next);
            w_level_q <= w_binary_next - r_binary_w;
        end
    end

    assign w_level = w_level_q;

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    clock_gate u_cg_read (
        .clk         (rclk),
        .enable      (r_active | ~r_rst_n),
        .test_enable (scan_en),
        .gclk        (r_gclk)
    );

    sync_2ff u_sync_wrst (
        .clk (rclk),
        .d   (wrst_n),
        .q   (r_other_rst_n)
    );

    sync_2ff #(
        .WIDTH (7)
    ) u_sync_wgray (
        .clk (rclk),
        .d   (w_gray),
        .q   (w_gray_r)
    );

    assign r_rst_n       = rrst_n & r_other_rst_n;
    assign w_binary_r    = gray_to_binary(w_gray_r);
    assign r_binary_next = r_binary + {6'd0, r_pop};

    always @(posedge r_gclk) begin
        if (!r_rst_n) begin
            r_binary  <= 7'd0;
            r_gray    <= 7'd0;
            r_level_q <= 7'd0;
        end else begin
            r_binary  <= r_binary_next;
            r_gray    <= binary_to_gray(r_binary_next);
            r_level_q <= w_binary_r - r_binary_next;
        end
    end

    assign r_level = r_level_q;

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            regfile_64x64 u_ram (
                .wclk  (w_gclk),
                .wen   (w_push),
                .waddr (w_binary[5:0]),
                .wdata (w_data[64*lane +: 64]),
                .rclk  (r_gclk),
                .ren   (r_pop),
                .raddr (r_binary[5:0]),
                .rdata (r_data[64*lane +: 64])
            );
        end
    endgenerate

endmodule
