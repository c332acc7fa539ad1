// ============================================================================
// clock_pipe.v
// Pipe clock switch, scan root and reset
// ============================================================================

module clock_pipe (
    input  pll_a,
    input  pll_b,
    input  pclk,
    input  scan_clk,
    input  scan_mode,
    input  pipe_rst_n,
    input  clksel,
    input  pipe_hold,
    output pipe_clk,
    output pipe_rst_n_s,
    output pipe_rst_seen,
    output sel_a,
    output sel_b
);

    wire switch_clk;
    wire hold_rst_n;
    reg  rst_seen;

    // ------------------------------------------------------------------------
    // Source switch and scan root
    // ------------------------------------------------------------------------

    clock_switch u_switch (
        .pll_a   (pll_a),
        .pll_b   (pll_b),
        .pclk    (pclk),
        .rst_n   (pipe_rst_n),
        .sel     (clksel),
        .clk_out (switch_clk),
        .en_a    (sel_a),
        .en_b    (sel_b)
    );

    clock_mux2 u_scan_mux (
        .clk0    (switch_clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (pipe_clk)
    );

    // ------------------------------------------------------------------------
    // Pipe reset
    // ------------------------------------------------------------------------

    // pipe_hold comes straight from a pclk register, so the AND cannot glitch
    assign hold_rst_n = pipe_rst_n & ~pipe_hold;

    reset_sync u_rst (
        .clk       (pipe_clk),
        .rst_n     (hold_rst_n),
        .force_off (scan_mode),
        .rst_n_s   (pipe_rst_n_s)
    );

    // Edge seen in reset
    always @(posedge pipe_clk) begin
        if (!pipe_rst_n_s)
            rst_seen <= 1'b1;
        else
            rst_seen <= 1'b0;
    end

    assign pipe_rst_seen = rst_seen;

endmodule
