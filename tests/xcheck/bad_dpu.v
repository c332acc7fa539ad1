// ============================================================================
// bad_dpu.v
// Top with one output flop left unreset
// ============================================================================

// Test-only top for the check's own test: PSLVERR passes through a flop
// that loads only when a transfer ends and has no reset, so it stays
// unknown from power-up until the first transfer.
module xcheck_bad_dpu (
    input          pll_a,
    input          pll_b,
    input          fclk,
    input          pclk,
    input          scan_clk,
    input          pipe_rst_n,
    input          fclk_rst_n,
    input          pclk_rst_n,

    // AXI4 read master
    output [31:0]  axi_araddr,
    output [7:0]   axi_arlen,
    output [2:0]   axi_arsize,
    output [1:0]   axi_arburst,
    output [3:0]   axi_arid,
    output [3:0]   axi_arcache,
    output [2:0]   axi_arprot,
    output         axi_arvalid,
    input          axi_arready,
    input  [255:0] axi_rdata,
    input  [3:0]   axi_rid,
    input  [1:0]   axi_rresp,
    input          axi_rlast,
    input          axi_rvalid,
    output         axi_rready,

    // AXI4 write master
    output [31:0]  axi_awaddr,
    output [7:0]   axi_awlen,
    output [2:0]   axi_awsize,
    output [1:0]   axi_awburst,
    output [3:0]   axi_awid,
    output [3:0]   axi_awcache,
    output [2:0]   axi_awprot,
    output         axi_awvalid,
    input          axi_awready,
    output [255:0] axi_wdata,
    output [31:0]  axi_wstrb,
    output         axi_wlast,
    output         axi_wvalid,
    input          axi_wready,
    input  [1:0]   axi_bresp,
    input          axi_bvalid,
    output         axi_bready,

    // APB slave
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [15:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output reg     apb_pslverr,
    output         irq,

    // DFT
    input          scan_en,
    input          scan_mode,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    wire pslverr_core;

    dpu u_dpu (
        .*,
        .apb_pslverr (pslverr_core)
    );

    always @(posedge pclk)
        if (apb_pready)
            apb_pslverr <= pslverr_core;

endmodule
