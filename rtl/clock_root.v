// ============================================================================
// clock_root.v
// Scan clock root and domain reset
// ============================================================================

module clock_root (
    input  clk,
    input  scan_clk,
    input  scan_mode,
    input  rst_n,
    output clk_root,
    output rst_n_s
);

    clock_mux2 u_scan_mux (
        .clk0    (clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (clk_root)
    );

    reset_sync u_rst (
        .clk       (clk_root),
        .rst_n     (rst_n),
        .force_off (scan_mode),
        .rst_n_s   (rst_n_s)
    );

endmodule
