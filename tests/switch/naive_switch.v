// ============================================================================
// naive_switch.v
// Unsynchronized source mux for the checker's negative run
// ============================================================================

module clock_switch (
    input  pll_a,
    input  pll_b,
    input  rst_n,
    input  sel,
    output clk_out,
    output en_a,
    output en_b
);

    assign clk_out = sel ? pll_b : pll_a;
    assign en_a    = rst_n & ~sel;
    assign en_b    = rst_n & sel;

endmodule
