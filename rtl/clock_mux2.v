// ============================================================================
// clock_mux2.v
// Static clock select from kit cells
// ============================================================================

module clock_mux2 (
    input  clk0,
    input  clk1,
    input  select,
    output clk_out
);

    // Built from named cells so that synthesis keeps one AO22 in the clock
    // path. The select must be static while either clock runs.
    wire select_n;

    INVx1_ASAP7_75t_L u_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x1_ASAP7_75t_L u_mux (
        .A1 (clk1),
        .A2 (select),
        .B1 (clk0),
        .B2 (select_n),
        .Y  (clk_out)
    );

endmodule
