// ============================================================================
// sram_32x46.v
// Single-port 32 x 46 macro wrapper
// ============================================================================

module sram_32x46 (
    input         clk,
    input         ce,
    input         we,
    input  [4:0]  addr,
    input  [45:0] wdata,
    output [45:0] rdata
);

    fakeram_32x46 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
