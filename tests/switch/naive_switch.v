// ============================================================================
// naive_switch.v
// Unsynchronized source mux for the checker's negative run
// ============================================================================

module clock_switch (
    input  pll_a,
    input  pll_b,
    input  pclk,
    input  rst_n,
    input  sel,
    output clk_out,
    output en_a,
    output en_b
);

    // Named as in the switch, for the bench's force checks
    wire gclk_a  = pll_a & ~sel;
    wire gclk_b  = pll_b & sel;
    wire force_a = 1'b0;
    wire force_b = 1'b0;

    assign clk_out = gclk_a | gclk_b;
    assign en_a    = rst_n & ~sel;
    assign en_b    = rst_n & sel;

endmodule
