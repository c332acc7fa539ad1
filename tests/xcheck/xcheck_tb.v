// ============================================================================
// xcheck_tb.v
// Four-state output check after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

    // ------------------------------------------------------------------------
    // Timing
    // ------------------------------------------------------------------------

    localparam real PLL_A_PERIOD = 1.0;
    localparam real PLL_B_PERIOD = 5.0 / 3.0;
    localparam real FCLK_PERIOD  = 1.25;
    localparam real PCLK_PERIOD  = 10.0;
    localparam real SCAN_PERIOD  = 10.0;
    localparam real RESET_MIN    = 40.0;
    localparam real SAMPLE_STEP  = 0.1;
    localparam real IDLE_NS      = 3000.0;
    localparam real AFTER_NS     = 3000.0;
    localparam integer REPORT_LIMIT = 20;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    reg          pll_a;
    reg          pll_b;
    reg          fclk;
    reg          pclk;
    reg          scan_clk;
    reg          pipe_rst_n;
    reg          fclk_rst_n;
    reg          pclk_rst_n;

    wire [31:0]  axi_araddr;
    wire [7:0]   axi_arlen;
    wire [2:0]   axi_arsize;
    wire [1:0]   axi_arburst;
    wire [3:0]   axi_arid;
    wire [3:0]   axi_arcache;
    wire [2:0]   axi_arprot;
    wire         axi_arvalid;
    reg          axi_arready;
    reg  [255:0] axi_rdata;
    reg  [3:0]   axi_rid;
    reg  [1:0]   axi_rresp;
    reg          axi_rlast;
    reg          axi_rvalid;
    wire         axi_rready;
    wire [31:0]  axi_awaddr;
    wire [7:0]   axi_awlen;
    wire [2:0]   axi_awsize;
    wire [1:0]   axi_awburst;
    wire [3:0]   axi_awid;
    wire [3:0]   axi_awcache;
    wire [2:0]   axi_awprot;
    wire         axi_awvalid;
    reg          axi_awready;
    wire [255:0] axi_wdata;
    wire [31:0]  axi_wstrb;
    wire         axi_wlast;
    wire         axi_wvalid;
    reg          axi_wready;
    reg  [1:0]   axi_bresp;
    reg          axi_bvalid;
    wire         axi_bready;

    reg          apb_psel;
    reg          apb_penable;
    reg          apb_pwrite;
    reg  [15:0]  apb_paddr;
    reg  [31:0]  apb_pwdata;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire         irq;

    reg          scan_en;
    reg          scan_mode;
    reg  [15:0]  scan_in;
    wire [15:0]  scan_out;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

`ifdef XCHECK_BAD
    xcheck_bad_dpu u_dut (
`else
    dpu u_dut (
`endif
        .pll_a       (pll_a),
        .pll_b       (pll_b),
        .fclk        (fclk),
        .pclk        (pclk),
        .scan_clk    (scan_clk),
        .pipe_rst_n  (pipe_rst_n),
        .fclk_rst_n  (fclk_rst_n),
        .pclk_rst_n  (pclk_rst_n),
        .axi_araddr  (axi_araddr),
        .axi_arlen   (axi_arlen),
        .axi_arsize  (axi_arsize),
        .axi_arburst (axi_arburst),
        .axi_arid    (axi_arid),
        .axi_arcache (axi_arcache),
        .axi_arprot  (axi_arprot),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_rdata   (axi_rdata),
        .axi_rid     (axi_rid),
        .axi_rresp   (axi_rresp),
        .axi_rlast   (axi_rlast),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_awaddr  (axi_awaddr),
        .axi_awlen   (axi_awlen),
        .axi_awsize  (axi_awsize),
        .axi_awburst (axi_awburst),
        .axi_awid    (axi_awid),
        .axi_awcache (axi_awcache),
        .axi_awprot  (axi_awprot),
        .axi_awvalid (axi_awvalid),
        .axi_awready (axi_awready),
        .axi_wdata   (axi_wdata),
        .axi_wstrb   (axi_wstrb),
        .axi_wlast   (axi_wlast),
        .axi_wvalid  (axi_wvalid),
        .axi_wready  (axi_wready),
        .axi_bresp   (axi_bresp),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (axi_bready),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .irq         (irq),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
        pll_a = 1'b0;
        #(0.13);
        forever begin
            pll_a = 1'b1;
            #(PLL_A_PERIOD / 2.0);
            pll_a = 1'b0;
            #(PLL_A_PERIOD / 2.0);
        end
    end

    initial begin
        pll_b = 1'b0;
        #(0.29);
        forever begin
            pll_b = 1'b1;
            #(PLL_B_PERIOD / 2.0);
            pll_b = 1'b0;
            #(PLL_B_PERIOD / 2.0);
        end
    end

    initial begin
        fclk = 1'b0;
        #(0.41);
        forever begin
            fclk = 1'b1;
            #(FCLK_PERIOD / 2.0);
            fclk = 1'b0;
            #(FCLK_PERIOD / 2.0);
        end
    end

    initial begin
        pclk = 1'b0;
        #(0.57);
        forever begin
            pclk = 1'b1;
            #(PCLK_PERIOD / 2.0);
            pclk = 1'b0;
            #(PCLK_PERIOD / 2.0);
        end
    end

    initial begin
        scan_clk = 1'b0;
        #(0.71);
        forever begin
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
            #(SCAN_PERIOD / 2.0);
        end
    end

    // ------------------------------------------------------------------------
    // Output check
    // ------------------------------------------------------------------------

    reg     checking;
    integer unknowns;

    task report;
        input [8*16-1:0] name;
        begin
            unknowns = unknowns + 1;
            if (unknowns <= REPORT_LIMIT)
                $display("XCHECK unknown at %0.1f ns: %0s", $realtime, name);
        end
    endtask

    // Every output port, the control bits alone and each bus as a whole
    always #(SAMPLE_STEP) begin
        if (checking) begin
            if (^axi_arvalid === 1'bx) report("axi_arvalid");
            if (^axi_rready  === 1'bx) report("axi_rready");
            if (^axi_awvalid === 1'bx) report("axi_awvalid");
            if (^axi_wvalid  === 1'bx) report("axi_wvalid");
            if (^axi_wlast   === 1'bx) report("axi_wlast");
            if (^axi_bready  === 1'bx) report("axi_bready");
            if (^apb_pready  === 1'bx) report("apb_pready");
            if (^apb_pslverr === 1'bx) report("apb_pslverr");
            if (^irq         === 1'bx) report("irq");
            if (^axi_araddr  === 1'bx) report("axi_araddr");
            if (^axi_arlen   === 1'bx) report("axi_arlen");
            if (^axi_arsize  === 1'bx) report("axi_arsize");
            if (^axi_arburst === 1'bx) report("axi_arburst");
            if (^axi_arid    === 1'bx) report("axi_arid");
            if (^axi_arcache === 1'bx) report("axi_arcache");
            if (^axi_arprot  === 1'bx) report("axi_arprot");
            if (^axi_awaddr  === 1'bx) report("axi_awaddr");
            if (^axi_awlen   === 1'bx) report("axi_awlen");
            if (^axi_awsize  === 1'bx) report("axi_awsize");
            if (^axi_awburst === 1'bx) report("axi_awburst");
            if (^axi_awid    === 1'bx) report("axi_awid");
            if (^axi_awcache === 1'bx) report("axi_awcache");
            if (^axi_awprot  === 1'bx) report("axi_awprot");
            if (^axi_wdata   === 1'bx) report("axi_wdata");
            if (^axi_wstrb   === 1'bx) report("axi_wstrb");
            if (^apb_prdata  === 1'bx) report("apb_prdata");
            if (^scan_out    === 1'bx) report("scan_out");
        end
    end

    // ------------------------------------------------------------------------
    // APB transfer
    // ------------------------------------------------------------------------

    integer      waits;
    reg   [31:0] read_data;

    task apb_transfer;
        input        write;
        input [15:0] address;
        input [31:0] data;
        begin
            @(posedge pclk);
            #(1.0);
            apb_psel    = 1'b1;
            apb_pwrite  = write;
            apb_paddr   = address;
            apb_pwdata  = data;
            @(posedge pclk);
            #(1.0);
            apb_penable = 1'b1;
            waits = 0;
            @(posedge pclk);
            while (apb_pready !== 1'b1 && waits < 100) begin
                waits = waits + 1;
                @(posedge pclk);
            end
            read_data = apb_prdata;
            if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
                unknowns = unknowns + 1;
                $display("XCHECK %0s of 0x%04x: PREADY %b PSLVERR %b", write ? "write" : "read", address,
                         apb_pready, apb_pslverr);
            end
            #(1.0);
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite  = 1'b0;
            apb_paddr   = 16'h0;
            apb_pwdata  = 32'h0;
        end
    endtask

    task apb_expect;
        input [15:0] address;
        input [31:0] value;
        begin
            apb_transfer(1'b0, address, 32'h0);
            if (read_data !== value) begin
                unknowns = unknowns + 1;
                $display("XCHECK read of 0x%04x: 0x%08x, expected 0x%08x", address, read_data, value);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        checking    = 1'b0;
        unknowns    = 0;
        pipe_rst_n  = 1'b0;
        fclk_rst_n  = 1'b0;
        pclk_rst_n  = 1'b0;
        axi_arready = 1'b1;
        axi_rdata   = 256'h0;
        axi_rid     = 4'h0;
        axi_rresp   = 2'b00;
        axi_rlast   = 1'b0;
        axi_rvalid  = 1'b0;
        axi_awready = 1'b1;
        axi_wready  = 1'b1;
        axi_bresp   = 2'b00;
        axi_bvalid  = 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = 16'h0;
        apb_pwdata  = 32'h0;
        scan_en     = 1'b0;
        scan_mode   = 1'b0;
        scan_in     = 16'h0;

        // Minimum reset, all three together, from power-up
        #(RESET_MIN);
        pipe_rst_n = 1'b1;
        fclk_rst_n = 1'b1;
        pclk_rst_n = 1'b1;
        checking   = 1'b1;

        // Idle, then one register write
        #(IDLE_NS);
        apb_transfer(1'b1, 16'h014, 32'h0000_001F);
        #(AFTER_NS);

        // Every domain out of reset and idle on pll_a
        apb_expect(16'h000, 32'h4450_5501);
        apb_expect(16'h014, 32'h0000_001F);
        apb_expect(16'h00C, 32'h0000_0008);

        if (unknowns == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL: %0d unknown samples or failed transfers", unknowns);
        $finish;
    end

endmodule
