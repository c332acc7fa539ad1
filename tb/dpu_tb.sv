// ============================================================================
// dpu_tb.sv
// Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

// The design's vertical tap count: 3 as built, 4 and 5 accepted. The bench
// cannot read the design's parameter, and the fetch plan depends on it, so
// a build at another count sets both (tb/run.sh).
module dpu_tb #(
    parameter VTAPS = 3
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam real SAMPLE       = 0.1;
    localparam real PLL_B_PERIOD = 5.0 / 3.0;
    localparam int  STRIPE_REFILL = 12;
    localparam real FCLK_PERIOD  = 1.25;
    localparam real PCLK_PERIOD  = 10.0;
    localparam real SCAN_PERIOD  = 10.0;
    localparam real RESET_MIN    = 40.0;
    localparam      MEM_WORDS    = 262144;
    localparam      PLAN_BEATS   = 16384;
    localparam      EXPECT_WORDS = 65536;

    // Register map
    localparam [15:0] REG_ID         = 16'h000;
    localparam [15:0] REG_CTRL       = 16'h004;
    localparam [15:0] REG_START      = 16'h008;
    localparam [15:0] REG_STATUS     = 16'h00C;
    localparam [15:0] REG_IRQ_STATUS = 16'h010;
    localparam [15:0] REG_IRQ_ENABLE = 16'h014;
    localparam [15:0] REG_CLKSEL     = 16'h018;
    localparam [15:0] REG_GALPHA     = 16'h01C;
    localparam [15:0] REG_SRC_BASE   = 16'h020;
    localparam [15:0] REG_SRC_STRIDE = 16'h024;
    localparam [15:0] REG_SRC_SIZE   = 16'h028;
    localparam [15:0] REG_DST_BASE   = 16'h02C;
    localparam [15:0] REG_DST_STRIDE = 16'h030;
    localparam [15:0] REG_OUT_BASE   = 16'h034;
    localparam [15:0] REG_OUT_PITCH  = 16'h038;
    localparam [15:0] REG_OUT_SIZE   = 16'h03C;
    localparam [15:0] REG_HSTEP      = 16'h040;
    localparam [15:0] REG_VSTEP      = 16'h044;
    localparam [15:0] REG_STRIPE     = 16'h048;
    localparam [15:0] REG_CSC1       = 16'h050;
    localparam [15:0] REG_CSC2       = 16'h080;
    localparam [15:0] REG_HIST_CLEAR = 16'h0B0;
    localparam [15:0] TBL_HIST       = 16'h1000;
    localparam [15:0] TBL_LUT        = 16'h2000;
    localparam [15:0] TBL_HCOEF      = 16'h3000;
    localparam [15:0] TBL_VCOEF      = 16'h3100;

    localparam [31:0] ID_VALUE  = 32'h4450_5501;
    localparam [4:0]  IRQ_DONE  = 5'h01;
    localparam [4:0]  IRQ_ABORT = 5'h02;
    localparam [4:0]  IRQ_AXI   = 5'h04;
    localparam [4:0]  IRQ_TIME  = 5'h08;
    localparam [4:0]  IRQ_REFUS = 5'h10;
    localparam [4:0]  ST_BUSY   = 5'h01;
    localparam [4:0]  ST_PIPE   = 5'h02;
    localparam [4:0]  ST_FCLK   = 5'h04;
    localparam [4:0]  ST_CLK_A  = 5'h08;
    localparam [4:0]  ST_CLK_B  = 5'h10;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic          pll_a;
    logic          pll_b;
    logic          fclk;
    logic          pclk;
    logic          scan_clk;
    logic          pipe_rst_n;
    logic          fclk_rst_n;
    logic          pclk_rst_n;

    wire  [31:0]   axi_araddr;
    wire  [7:0]    axi_arlen;
    wire  [2:0]    axi_arsize;
    wire  [1:0]    axi_arburst;
    wire  [3:0]    axi_arid;
    wire  [3:0]    axi_arcache;
    wire  [2:0]    axi_arprot;
    wire           axi_arvalid;
    wire           axi_arready;
    wire  [255:0]  axi_rdata;
    wire  [3:0]    axi_rid;
    wire  [1:0]    axi_rresp;
    wire           axi_rlast;
    wire           axi_rvalid;
    wire           axi_rready;
    wire  [31:0]   axi_awaddr;
    wire  [7:0]    axi_awlen;
    wire  [2:0]    axi_awsize;
    wire  [1:0]    axi_awburst;
    wire  [3:0]    axi_awid;
    wire  [3:0]    axi_awcache;
    wire  [2:0]    axi_awprot;
    wire           axi_awvalid;
    wire           axi_awready;
    wire  [255:0]  axi_wdata;
    wire  [31:0]   axi_wstrb;
    wire           axi_wlast;
    wire           axi_wvalid;
    wire           axi_wready;
    wire  [1:0]    axi_bresp;
    wire           axi_bvalid;
    wire           axi_bready;

    logic          apb_psel;
    logic          apb_penable;
    logic          apb_pwrite;
    logic [15:0]   apb_paddr;
    logic [31:0]   apb_pwdata;
    wire  [31:0]   apb_prdata;
    wire           apb_pready;
    wire           apb_pslverr;
    wire           irq;

    logic          scan_en;
    logic          scan_mode;
    logic [15:0]   scan_in;
    wire  [15:0]   scan_out;

    // ------------------------------------------------------------------------
    // Design and memory
    // ------------------------------------------------------------------------

    dpu dut (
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

    // The bench's APB master and AXI slave follow the clock roots: scan_mode
    // puts both interfaces on scan_clk and holds the fclk reset released
    wire apb_clock    = scan_mode ? scan_clk : pclk;
    wire fabric_clock = scan_mode ? scan_clk : fclk;
    wire fabric_rst_n = fclk_rst_n | scan_mode;

    axi_memory u_memory (
        .fclk    (fabric_clock),
        .rst_n   (fabric_rst_n),
        .araddr  (axi_araddr),
        .arlen   (axi_arlen),
        .arsize  (axi_arsize),
        .arburst (axi_arburst),
        .arid    (axi_arid),
        .arcache (axi_arcache),
        .arprot  (axi_arprot),
        .arvalid (axi_arvalid),
        .arready (axi_arready),
        .rdata   (axi_rdata),
        .rid     (axi_rid),
        .rresp   (axi_rresp),
        .rlast   (axi_rlast),
        .rvalid  (axi_rvalid),
        .rready  (axi_rready),
        .awaddr  (axi_awaddr),
        .awlen   (axi_awlen),
        .awsize  (axi_awsize),
        .awburst (axi_awburst),
        .awid    (axi_awid),
        .awcache (axi_awcache),
        .awprot  (axi_awprot),
        .awvalid (axi_awvalid),
        .awready (axi_awready),
        .wdata   (axi_wdata),
        .wstrb   (axi_wstrb),
        .wlast   (axi_wlast),
        .wvalid  (axi_wvalid),
        .wready  (axi_wready),
        .bresp   (axi_bresp),
        .bvalid  (axi_bvalid),
        .bready  (axi_bready)
    );

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    string       test_name;
    int unsigned seed;
    real         period_a;
    bit          pll_a_running;
    bit          pll_b_running;
    bit          fclk_running;
    bit          pclk_running;
    bit          scan_running;
    int          errors;
    string       first_error;
    int          pclk_resets;
    int          pclk_release_edges;
    real         apb_done_time;
    real         apb_setup_time;

    // Register shadow, as written over APB
    logic [31:0] shadow     [0:63];
    logic [31:0] lut_shadow [0:2][0:255];
    bit          lut_known  [0:2][0:255];

    // Case files
    logic [31:0] apb_words   [0:8191];
    logic [31:0] expect_word [0:EXPECT_WORDS-1];
    logic [31:0] hist_expect [0:255];
    logic [31:0] meta        [0:15];
    int          expect_base;
    int          expect_count;
    int          expect_pixels;
    bit          expect_hist;
    logic [4:0]  expect_irq;

    // Frame geometry of the plan
    int          plan_fetched;
    longint      plan_refill;
    int          src_pixels  [0:PLAN_BEATS-1];
    longint      src_prefix  [0:PLAN_BEATS];

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
        pll_a = 1'b0;
        #(0.013 + (seed_phase(1) % 1000) * 0.001);
        forever begin
            if (pll_a_running) begin
                pll_a = 1'b1;
                #(period_a / 2.0);
                pll_a = 1'b0;
                #(period_a / 2.0);
            end else begin
                #(period_a);
            end
        end
    end

    // A stopped pll_b holds the level it had
    initial begin
        pll_b = 1'b0;
        pll_b_running = 1'b1;
        #(0.029 + (seed_phase(2) % 1667) * 0.001);
        pll_b = 1'b1;
        forever begin
            #(PLL_B_PERIOD / 2.0);
            if (pll_b_running)
                pll_b = !pll_b;
        end
    end

    initial begin
        fclk = 1'b0;
        #(0.041 + (seed_phase(3) % 1250) * 0.001);
        forever begin
            if (fclk_running) begin
                fclk = 1'b1;
                #(FCLK_PERIOD / 2.0);
                fclk = 1'b0;
                #(FCLK_PERIOD / 2.0);
            end else begin
                #(FCLK_PERIOD);
            end
        end
    end

    initial begin
        pclk = 1'b0;
        #(0.057 + (seed_phase(4) % 10000) * 0.001);
        forever begin
            if (pclk_running) begin
                pclk = 1'b1;
                #(PCLK_PERIOD / 2.0);
                pclk = 1'b0;
                #(PCLK_PERIOD / 2.0);
            end else begin
                #(PCLK_PERIOD);
            end
        end
    end

    initial begin
        scan_clk = 1'b0;
        #(0.071 + (seed_phase(5) % 10000) * 0.001);
        forever begin
            if (scan_running) begin
                scan_clk = 1'b1;
                #(SCAN_PERIOD / 2.0);
                scan_clk = 1'b0;
                #(SCAN_PERIOD / 2.0);
            end else begin
                #(SCAN_PERIOD);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------

    function automatic int unsigned seed_phase(int lane);
        int unsigned value;
        int unsigned base;
        string       name;
        base = 1;
        if (!$value$plusargs("seed=%d", base))
            base = 1;
        // Each run gets its own clock phases and traffic from its name
        if ($value$plusargs("test=%s", name))
            for (int i = 0; i < name.len(); i++)
                base = base * 31 + name[i];
        value = base * 32'h9E37_79B9 + lane * 32'h85EB_CA6B;
        value = value ^ (value >> 15);
        value = value * 32'h2C1B_3C6D;
        value = value ^ (value >> 12);
        return value;
    endfunction

    function automatic int unsigned random32();
        seed = seed ^ (seed << 13);
        seed = seed ^ (seed >> 17);
        seed = seed ^ (seed << 5);
        return seed;
    endfunction

    function automatic int random_range(int low, int high);
        return low + (random32() % (high - low + 1));
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function automatic void fail(string text);
        errors = errors + 1;
        if (errors == 1)
            first_error = text;
        if (errors <= 40)
            $display("ERROR at %0.3f ns: %s", $realtime, text);
    endfunction

    function automatic int total_errors();
        return errors + u_memory.errors;
    endfunction

    function automatic void finish_run();
        if (total_errors() == 0) begin
            $display("BENCH PASS");
        end else begin
            if (errors == 0)
                first_error = {"AXI: ", u_memory.first_error};
            $display("BENCH FAIL: %0d bench and %0d AXI errors in test %s; first: %s",
                     errors, u_memory.errors, test_name, first_error);
        end
        $finish;
    endfunction

    function automatic void note(string text);
        $display("note at %0.3f ns: %s", $realtime, text);
    endfunction

    // ------------------------------------------------------------------------
    // Waiting
    // ------------------------------------------------------------------------

    task automatic wait_ns(real time_ns);
        #(time_ns);
    endtask

    task automatic wait_pclk(int cycles);
        repeat (cycles) @(posedge apb_clock);
        #(SAMPLE);
    endtask

    task automatic wait_fclk(int cycles);
        repeat (cycles) @(posedge fabric_clock);
        #(SAMPLE);
    endtask

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------

    // PREADY stays low while the register file is in reset, from the first
    // edge after the assertion (the next one for an assertion in the edge's
    // own time step) to two edges after release
    real pclk_reset_time;

    always @(negedge pclk_rst_n)
        pclk_reset_time = $realtime;

    initial begin
        bit edge_in_reset;
        bit edge_after_reset;
        bit power_up;
        int reset_edges;
        power_up = 1'b1;
        pclk_release_edges = 1000;
        pclk_reset_time    = 0.0;
        reset_edges = 0;
        forever begin
            @(posedge pclk);
            edge_in_reset    = !pclk_rst_n;
            edge_after_reset = !pclk_rst_n && $realtime > pclk_reset_time + 0.001;
            #(SAMPLE);
            if (edge_in_reset) begin
                reset_edges = reset_edges + 1;
                pclk_release_edges = 0;
            end else begin
                reset_edges = 0;
                power_up    = 1'b0;
                if (pclk_release_edges < 1000)
                    pclk_release_edges = pclk_release_edges + 1;
            end
            if (((edge_in_reset && (power_up ? reset_edges >= 3 : (edge_after_reset || reset_edges >= 2)))
                    || (!edge_in_reset && pclk_release_edges <= 2)) && apb_pready)
                fail("PREADY high while the register file is in reset");
        end
    end

    always @(negedge pclk_rst_n)
        pclk_resets = pclk_resets + 1;

    // APB transfers run in one server process, so that each call site
    // stays small when Verilator inlines the bench's tasks
    bit          apb_request_write;
    logic [15:0] apb_request_address;
    logic [31:0] apb_request_data;
    logic [31:0] apb_result_data;
    int          apb_result_cycles;
    bit          apb_result_error;
    bit          apb_result_aborted;
    int          apb_requests;
    int          apb_served;

    // Accesses that end in two access cycles whatever the state: registers,
    // unmapped addresses and coefficient low-word writes
    function automatic bit plain_access(bit write, logic [15:0] address);
        logic [15:0] word;
        word = {address[15:2], 2'b00};
        if (word == REG_START || word == REG_HIST_CLEAR)
            return !write;
        if (word < 16'h1000)
            return 1'b1;
        if (word >= TBL_HIST && word < 16'h1400)
            return 1'b0;
        if (word >= TBL_LUT && word < 16'h2C00)
            return 1'b0;
        if (word >= TBL_HCOEF && word < 16'h3200)
            return write && !word[2];
        return 1'b1;
    endfunction

    task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit slverr, output bit aborted);
        apb_request_write   = write;
        apb_request_address = address;
        apb_request_data    = data;
        apb_requests        = apb_requests + 1;
        wait (apb_served == apb_requests);
        rdata   = apb_result_data;
        slverr  = apb_result_error;
        aborted = apb_result_aborted;
    endtask

    // One transfer. A pclk reset resets the bus with the register file, so a
    // transfer that it meets is dropped and reported as aborted. A transfer
    // that follows another at once starts its setup phase in the same cycle.
    initial begin
        int   waits;
        int   resets_before;
        bit   settled;
        logic ready;
        logic error;
        logic [31:0] read;

        apb_requests = 0;
        apb_served   = 0;
        forever begin
            wait (apb_requests != apb_served);
            apb_result_aborted = 1'b0;
            apb_result_data    = '0;
            apb_result_error   = 1'b0;
            if ($realtime != apb_done_time) begin
                @(posedge apb_clock);
                #(SAMPLE);
            end
            resets_before  = pclk_resets;
            apb_setup_time = $realtime;
            settled        = pclk_release_edges > 3;
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite  = apb_request_write;
            apb_paddr   = apb_request_address;
            apb_pwdata  = apb_request_data;
            @(posedge apb_clock);
            #(SAMPLE);
            apb_penable = 1'b1;
            waits = 0;
            forever begin
                ready = apb_pready;
                error = apb_pslverr;
                read  = apb_prdata;
                @(posedge apb_clock);
                #(SAMPLE);
                if ((pclk_resets != resets_before || !pclk_rst_n) && !scan_mode) begin
                    apb_result_aborted = 1'b1;
                    break;
                end
                if (ready === 1'b1)
                    break;
                waits = waits + 1;
                if (waits > 300) begin
                    fail($sformatf("APB %s of 0x%04x: no PREADY in 300 pclk cycles",
                                   apb_request_write ? "write" : "read", apb_request_address));
                    break;
                end
            end
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite  = 1'b0;
            apb_done_time = $realtime;
            apb_result_cycles = waits + 1;
            if (!apb_result_aborted) begin
                apb_result_data  = read;
                apb_result_error = error;
                if (apb_request_write && !error)
                    shadow_write(apb_request_address, apb_request_data);
                if (settled && plain_access(apb_request_write, apb_request_address) && apb_result_cycles != 2)
                    fail($sformatf("APB %s of 0x%04x took %0d access cycles, 2 expected",
                                   apb_request_write ? "write" : "read", apb_request_address, apb_result_cycles));
            end
            apb_served = apb_served + 1;
        end
    end

    task automatic apb_write(input logic [15:0] address, input logic [31:0] data, output bit slverr);
        logic [31:0] unused;
        bit          aborted;
        apb_access(1'b1, address, data, unused, slverr, aborted);
    endtask

    task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output bit slverr);
        bit aborted;
        apb_access(1'b0, address, 32'h0, data, slverr, aborted);
    endtask

    task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
        bit slverr;
        apb_write(address, data, slverr);
        if (slverr)
            fail($sformatf("APB write of 0x%08x to 0x%04x ended with PSLVERR", data, address));
    endtask

    task automatic read_ok(input logic [15:0] address, output logic [31:0] data);
        bit slverr;
        apb_read(address, data, slverr);
        if (slverr)
            fail($sformatf("APB read of 0x%04x ended with PSLVERR", address));
    endtask

    task automatic read_expect(input logic [15:0] address, input logic [31:0] value, input string what);
        logic [31:0] data;
        read_ok(address, data);
        if (data !== value)
            fail($sformatf("%s: 0x%04x reads 0x%08x, expected 0x%08x", what, address, data, value));
    endtask

    task automatic read_status(output logic [4:0] value);
        logic [31:0] data;
        read_ok(REG_STATUS, data);
        value = data[4:0];
    endtask

    task automatic read_irq(output logic [4:0] value);
        logic [31:0] data;
        read_ok(REG_IRQ_STATUS, data);
        value = data[4:0];
    endtask

    task automatic clear_irq();
        write_ok(REG_IRQ_STATUS, 32'h1F);
    endtask

    // ------------------------------------------------------------------------
    // Register shadow
    // ------------------------------------------------------------------------

    function automatic logic [31:0] register_mask(logic [15:0] address);
        case (address)
            REG_CTRL:       return 32'h0000_001F;
            REG_IRQ_ENABLE: return 32'h0000_001F;
            REG_CLKSEL:     return 32'h0000_0001;
            REG_GALPHA:     return 32'h0000_00FF;
            REG_SRC_BASE:   return 32'hFFFF_FFE0;
            REG_SRC_STRIDE: return 32'h0000_FFE0;
            REG_SRC_SIZE:   return 32'h1FFF_1FFF;
            REG_DST_BASE:   return 32'hFFFF_FFF0;
            REG_DST_STRIDE: return 32'h0000_FFF0;
            REG_OUT_BASE:   return 32'hFFFF_FF00;
            REG_OUT_PITCH:  return 32'h00FF_FF00;
            REG_OUT_SIZE:   return 32'h1FFF_1FFF;
            REG_HSTEP:      return 32'h0003_FFFF;
            REG_VSTEP:      return 32'h0003_FFFF;
            REG_STRIPE:     return 32'h0000_03FF;
            default: begin
                if ((address >= REG_CSC1 && address <= 16'h070) || (address >= REG_CSC2 && address <= 16'h0A0))
                    return 32'h0000_3FFF;
                if ((address >= 16'h074 && address <= 16'h07C) || (address >= 16'h0A4 && address <= 16'h0AC))
                    return 32'h0000_1FFF;
                return 32'h0;
            end
        endcase
    endfunction

    function automatic logic [31:0] register_reset(logic [15:0] address);
        case (address)
            REG_ID:     return ID_VALUE;
            REG_GALPHA: return 32'hFF;
            REG_HSTEP:  return 32'h10000;
            REG_VSTEP:  return 32'h10000;
            REG_STRIPE: return 32'd256;
            16'h050, 16'h060, 16'h070, 16'h080, 16'h090, 16'h0A0:
                        return 32'd1024;
            default:    return 32'h0;
        endcase
    endfunction

    function automatic void shadow_reset(bit keep_clksel);
        logic [31:0] clksel;
        clksel = shadow[REG_CLKSEL >> 2];
        for (int i = 0; i < 64; i++)
            shadow[i] = register_reset(i * 4);
        if (keep_clksel)
            shadow[REG_CLKSEL >> 2] = clksel;
    endfunction

    function automatic void shadow_write(logic [15:0] address, logic [31:0] data);
        logic [15:0] word;
        word = {address[15:2], 2'b00};
        if (word < 16'h100 && register_mask(word) != 0)
            shadow[word >> 2] = data & register_mask(word);
        if (word >= TBL_LUT && word < 16'h2C00) begin
            lut_shadow[(word - TBL_LUT) >> 10][(word >> 2) & 8'hFF] = data;
            lut_known[(word - TBL_LUT) >> 10][(word >> 2) & 8'hFF]  = 1'b1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // mask bit 0 pipe_rst_n, 1 fclk_rst_n, 2 pclk_rst_n
    function automatic void assert_resets(int mask);
        if (mask & 1) begin
            pipe_rst_n = 1'b0;
            shadow[REG_CLKSEL >> 2] = 32'h0;
        end
        if (mask & 2)
            fclk_rst_n = 1'b0;
        if (mask & 4) begin
            pclk_rst_n = 1'b0;
            shadow_reset(1'b1);
        end
        u_memory.allow_null_strobe = 1'b1;
    endfunction

    function automatic void release_resets(int mask);
        if (mask & 1)
            pipe_rst_n = 1'b1;
        if (mask & 2)
            fclk_rst_n = 1'b1;
        if (mask & 4)
            pclk_rst_n = 1'b1;
    endfunction

    task automatic pulse_resets(int mask, real length);
        assert_resets(mask);
        #(length);
        release_resets(mask);
    endtask

    function automatic string reset_names(int mask);
        string text;
        text = "";
        if (mask & 1)
            text = {text, " pipe_rst_n"};
        if (mask & 2)
            text = {text, " fclk_rst_n"};
        if (mask & 4)
            text = {text, " pclk_rst_n"};
        return text;
    endfunction

    // Wait until every domain is out of reset and idle, every AXI transaction
    // has ended, and no new transfer follows
    task automatic recover_keep_irq(string what, output logic [4:0] irq_status);
        recover_wait(what);
        read_irq(irq_status);
    endtask

    task automatic recover(string what);
        recover_wait(what);
        clear_irq();
    endtask

    task automatic recover_wait(string what);
        logic [4:0] status;
        real        deadline;
        int         ar_before;
        int         aw_before;
        int         w_before;

        deadline = $realtime + 20000.0;
        status   = 5'h1F;
        while ((status & (ST_BUSY | ST_PIPE | ST_FCLK)) != 0 && $realtime < deadline)
            read_status(status);
        if ((status & (ST_BUSY | ST_PIPE | ST_FCLK)) != 0)
            fail($sformatf("%s: STATUS 0x%02x, not idle 20 us after the resets", what, status));
        while (u_memory.outstanding() != 0 && $realtime < deadline)
            wait_fclk(8);
        if (u_memory.outstanding() != 0)
            fail($sformatf("%s: %0d AXI reads and %0d writes still open", what,
                           u_memory.reads_outstanding(), u_memory.writes_outstanding()));
        ar_before = u_memory.ar_count;
        aw_before = u_memory.aw_count;
        w_before  = u_memory.w_beats + u_memory.w_null_beats;
        wait_ns(200.0);
        if (u_memory.ar_count != ar_before || u_memory.aw_count != aw_before
                || u_memory.w_beats + u_memory.w_null_beats != w_before)
            fail($sformatf("%s: AXI traffic after the domains went idle", what));
    endtask

    // ------------------------------------------------------------------------
    // Fetch and store plan
    // ------------------------------------------------------------------------

    function automatic longint floor_div(longint value, longint divisor);
        if (value >= 0)
            return value / divisor;
        return -((-value + divisor - 1) / divisor);
    endfunction

    function automatic longint clamp(longint value, longint low, longint high);
        if (value < low)
            return low;
        if (value > high)
            return high;
        return value;
    endfunction

    // Beat addresses of a frame in the order the stripe rules give
    function automatic void build_plan_now();
        longint src_base;
        longint src_stride;
        longint src_width;
        longint src_height;
        longint dst_base;
        longint dst_stride;
        longint out_base;
        longint out_pitch;
        longint out_width;
        longint out_height;
        longint hstep;
        longint vstep;
        longint stripe;
        bit     blend;
        longint x0;
        longint n;
        longint cfirst;
        longint clast;
        longint cs;
        longint ce;
        longint rl;
        int     src_beats;
        int     dst_beats;
        int     out_beats;

        src_base   = shadow[REG_SRC_BASE >> 2];
        src_stride = shadow[REG_SRC_STRIDE >> 2];
        src_width  = shadow[REG_SRC_SIZE >> 2] & 32'h1FFF;
        src_height = (shadow[REG_SRC_SIZE >> 2] >> 16) & 32'h1FFF;
        dst_base   = shadow[REG_DST_BASE >> 2];
        dst_stride = shadow[REG_DST_STRIDE >> 2];
        out_base   = shadow[REG_OUT_BASE >> 2];
        out_pitch  = shadow[REG_OUT_PITCH >> 2];
        out_width  = shadow[REG_OUT_SIZE >> 2] & 32'h1FFF;
        out_height = (shadow[REG_OUT_SIZE >> 2] >> 16) & 32'h1FFF;
        hstep      = shadow[REG_HSTEP >> 2];
        vstep      = shadow[REG_VSTEP >> 2];
        stripe     = shadow[REG_STRIPE >> 2];
        blend      = shadow[REG_CTRL >> 2][0];

        if (vstep == 32'h10000)
            rl = (out_height < src_height ? out_height : src_height) - 1;
        else
            rl = clamp(floor_div((out_height - 1) * vstep, 65536) + (VTAPS - 1 - (VTAPS - 1) / 2), 0, src_height - 1);

        src_beats    = 0;
        dst_beats    = 0;
        out_beats    = 0;
        plan_fetched      = 0;
        plan_refill       = 0;
        src_prefix[0] = 0;
        x0 = 0;
        while (x0 < out_width && stripe > 0) begin
            n = (stripe < out_width - x0) ? stripe : out_width - x0;
            if (hstep == 32'h10000) begin
                cfirst = x0;
                clast  = x0 + n - 1;
            end else begin
                cfirst = floor_div(x0 * hstep, 65536) - 1;
                clast  = floor_div((x0 + n - 1) * hstep, 65536) + 2;
            end
            cs = clamp(cfirst, 0, src_width - 1);
            ce = clamp(clast, 0, src_width - 1);
            plan_fetched = plan_fetched + (rl + 1) * (ce - cs + 1);
            // With the vertical filter in use, a stripe after the first waits
            // for VTAPS - 1 - (VTAPS - 1) / 2 of its source rows to be written
            if (x0 > 0 && vstep != 32'h10000)
                plan_refill = plan_refill + (VTAPS - 1 - (VTAPS - 1) / 2) * ((ce - cs + 1) + STRIPE_REFILL);
            for (longint r = 0; r <= rl; r++) begin
                for (longint j = cs >> 3; j <= ce >> 3; j++) begin
                    if (src_beats < PLAN_BEATS) begin
                        u_memory.plan_src[src_beats]      = src_base + r * src_stride + j * 32;
                        u_memory.src_row_first[src_beats] = (j == (cs >> 3));
                        src_pixels[src_beats] = ((ce < 8 * j + 7) ? ce : 8 * j + 7) - ((cs > 8 * j) ? cs : 8 * j) + 1;
                        src_prefix[src_beats + 1] = src_prefix[src_beats] + src_pixels[src_beats];
                    end
                    src_beats = src_beats + 1;
                end
            end
            if (blend) begin
                for (longint y = 0; y < out_height; y++)
                    for (longint j = 0; j < n / 4; j++) begin
                        if (dst_beats < PLAN_BEATS)
                            u_memory.plan_dst[dst_beats] = dst_base + y * dst_stride + x0 * 4 + j * 16;
                        dst_beats = dst_beats + 1;
                    end
            end
            for (longint y = 0; y < out_height; y++)
                for (longint t = x0 / 8; t < x0 / 8 + n / 8; t++) begin
                    if (out_beats < PLAN_BEATS)
                        u_memory.plan_out[out_beats] = out_base + (y >> 3) * out_pitch + t * 256 + (y & 7) * 32;
                    out_beats = out_beats + 1;
                end
            x0 = x0 + stripe;
        end
        if (src_beats > PLAN_BEATS || dst_beats > PLAN_BEATS || out_beats > PLAN_BEATS)
            fail("frame too large for the bench's plan");
        u_memory.plan_src_beats = src_beats;
        u_memory.plan_dst_beats = dst_beats;
        u_memory.plan_out_beats = out_beats;
    endfunction

    // Arm the memory for a frame that is about to start
    function automatic void arm_frame_now();
        build_plan_now();
        u_memory.clear_counters();
        u_memory.plan_restart();
        u_memory.plan_on = 1'b1;
        u_memory.allow_null_strobe = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Memory traffic settings
    // ------------------------------------------------------------------------

    function automatic void traffic(int latency_ns, int ready_pct);
        u_memory.latency_ps     = latency_ns * 1000;
        u_memory.ar_ready_pct   = ready_pct;
        u_memory.r_valid_pct    = ready_pct;
        u_memory.aw_ready_pct   = ready_pct;
        u_memory.w_ready_pct    = ready_pct;
        u_memory.b_valid_pct    = ready_pct;
        u_memory.b_delay_ps     = (ready_pct < 100) ? 20000 : 0;
        u_memory.read_error_at  = -1;
        u_memory.write_error_at = -1;
        u_memory.ar_ready_every = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    function automatic void load_case_now(string name);
        string folder;
        folder = {"tests/cases/", name, "/"};
        for (int i = 0; i < 8192; i++)
            apb_words[i] = 32'hFFFF_FFFF;
        for (int i = 0; i < 16; i++)
            meta[i] = 32'h0;
        for (int i = 0; i < 256; i++)
            hist_expect[i] = 32'h0;
        $readmemh({folder, "apb.hex"}, apb_words);
        $readmemh({folder, "meta.hex"}, meta);
        $readmemh({folder, "hist.hex"}, hist_expect);
        if (meta[1] > EXPECT_WORDS) begin
            fail($sformatf("case %s: output region of %0d words is beyond the bench's %0d", name, meta[1], EXPECT_WORDS));
            meta[1] = EXPECT_WORDS;
        end
        for (int i = 0; i < EXPECT_WORDS; i++)
            expect_word[i] = 32'hDEAD_BEEF;
        $readmemh({folder, "expect.hex"}, expect_word);
        u_memory.fill(32'hDEAD_BEEF);
        u_memory.load({folder, "mem.hex"});
        expect_base   = meta[0];
        expect_count  = meta[1];
        expect_irq    = meta[2][4:0];
        expect_pixels = meta[3];
        expect_hist   = meta[4][0];
    endfunction

    // Register and table writes of a case; tables only when asked
    task automatic program_case(string name, bit tables);
        int i;
        i = 0;
        while (i < 8190 && !(apb_words[i] === 32'hFFFF_FFFF && apb_words[i + 1] === 32'hFFFF_FFFF)) begin
            if (tables || apb_words[i][15:0] < 16'h100)
                if (!(apb_words[i][15:0] == REG_HIST_CLEAR && !tables))
                    write_ok(apb_words[i][15:0], apb_words[i + 1]);
            i = i + 2;
        end
        if (i >= 8190)
            fail($sformatf("case %s: apb.hex has no end marker", name));
    endtask

    function automatic string pixel_place(int word);
        int offset;
        int pitch;
        int x;
        int y;
        offset = (word - (shadow[REG_OUT_BASE >> 2] >> 2)) * 4;
        pitch  = shadow[REG_OUT_PITCH >> 2];
        if (offset < 0 || pitch == 0)
            return "outside the output";
        y = (offset / pitch) * 8 + ((offset % pitch) % 256) / 32;
        x = ((offset % pitch) / 256) * 8 + ((offset % 256) % 32) / 4;
        return $sformatf("pixel (%0d, %0d)", x, y);
    endfunction

    function automatic void compare_output_now(string what);
        int mismatches;
        mismatches = 0;
        for (int i = 0; i < expect_count; i++) begin
            if (u_memory.mem[(expect_base + i) % MEM_WORDS] !== expect_word[i]) begin
                mismatches = mismatches + 1;
                if (mismatches <= 6)
                    fail($sformatf("%s: mismatch at byte 0x%05x, %s: 0x%08x, expected 0x%08x", what,
                                   (expect_base + i) * 4, pixel_place(expect_base + i),
                                   u_memory.mem[(expect_base + i) % MEM_WORDS], expect_word[i]));
            end
        end
        if (mismatches > 0)
            fail($sformatf("%s: %0d of %0d output words differ", what, mismatches, expect_count));
    endfunction

    task automatic compare_histogram(string what);
        logic [31:0] value;
        int          mismatches;
        mismatches = 0;
        for (int i = 0; i < 256; i++) begin
            read_ok(TBL_HIST + i * 4, value);
            if (value !== hist_expect[i]) begin
                mismatches = mismatches + 1;
                if (mismatches <= 6)
                    fail($sformatf("%s: HIST[%0d] reads %0d, expected %0d", what, i, value, hist_expect[i]));
            end
        end
        if (mismatches > 0)
            fail($sformatf("%s: %0d of 256 histogram bins differ", what, mismatches));
    endtask

    // START; returns whether it was accepted
    task automatic start_frame(output bit accepted);
        bit slverr;
        arm_frame();
        apb_write(REG_START, 32'h1, slverr);
        accepted = !slverr;
    endtask

    // Wait for irq with DONE or ABORT enabled, then return IRQ_STATUS
    task automatic wait_frame(string what, real limit_ns, output logic [4:0] irq_status);
        real deadline;
        deadline   = $realtime + limit_ns;
        irq_status = 5'h0;
        while ((irq_status & (IRQ_DONE | IRQ_ABORT)) == 0 && $realtime < deadline) begin
            while (irq !== 1'b1 && $realtime < deadline)
                wait_pclk(1);
            read_irq(irq_status);
            if ((irq_status & (IRQ_DONE | IRQ_ABORT)) == 0)
                wait_pclk(4);
        end
        if ((irq_status & (IRQ_DONE | IRQ_ABORT)) == 0) begin
            fail($sformatf("%s: no DONE or ABORT %0.0f ns after START (%0d of %0d output beats written)", what,
                           limit_ns, u_memory.w_beats, u_memory.plan_out_beats));
            // Reset every domain so that the checks after a hung frame still mean something
            pulse_resets(7, 100.0);
            wait_ns(300.0);
        end
    endtask

    // Time a frame may take: a few microseconds of start and latency, then
    // four nanoseconds a pixel, stretched by the memory's back-pressure
    function automatic real frame_limit(int pixels);
        int slowest;
        slowest = u_memory.ar_ready_pct;
        if (u_memory.r_valid_pct < slowest) slowest = u_memory.r_valid_pct;
        if (u_memory.w_ready_pct < slowest) slowest = u_memory.w_ready_pct;
        if (u_memory.aw_ready_pct < slowest) slowest = u_memory.aw_ready_pct;
        if (u_memory.b_valid_pct < slowest) slowest = u_memory.b_valid_pct;
        if (slowest < 10) slowest = 10;
        return (5000.0 + 4.0 * pixels + u_memory.latency_ps / 100.0) * 100.0 / slowest;
    endfunction

    // Checks after a frame that should have completed
    task automatic check_frame(string what, logic [4:0] irq_status, logic [4:0] expected_irq);
        logic [4:0] status;
        if (irq_status !== expected_irq)
            fail($sformatf("%s: IRQ_STATUS 0x%02x, expected 0x%02x", what, irq_status, expected_irq));
        if (u_memory.outstanding() != 0)
            fail($sformatf("%s: %0d AXI transactions open after DONE", what, u_memory.outstanding()));
        if (u_memory.w_beats != u_memory.plan_out_beats)
            fail($sformatf("%s: %0d output beats written, %0d expected", what, u_memory.w_beats, u_memory.plan_out_beats));
        if (u_memory.src_index != u_memory.plan_src_beats)
            fail($sformatf("%s: %0d source beats fetched, %0d planned", what, u_memory.src_index, u_memory.plan_src_beats));
        if (u_memory.dst_index != u_memory.plan_dst_beats)
            fail($sformatf("%s: %0d destination beats fetched, %0d planned", what, u_memory.dst_index, u_memory.plan_dst_beats));
        if (u_memory.w_null_beats != 0)
            fail($sformatf("%s: %0d write beats with WSTRB 0 in a frame that was not aborted", what, u_memory.w_null_beats));
        read_status(status);
        if ((status & ST_BUSY) != 0) begin
            wait_pclk(20);
            read_status(status);
            if ((status & ST_BUSY) != 0)
                fail($sformatf("%s: STATUS.BUSY still set 200 ns after DONE", what));
        end
    endtask

    task automatic run_case(string name, bit check_hist, logic [4:0] extra_irq);
        bit         accepted;
        logic [4:0] irq_status;
        load_case(name);
        program_case(name, 1'b1);
        clear_irq();
        write_ok(REG_IRQ_ENABLE, 32'h1F);
        if (meta[3] != shadow[REG_OUT_SIZE >> 2][12:0] * shadow[REG_OUT_SIZE >> 2][28:16])
            fail($sformatf("case %s: meta pixel count %0d disagrees with OUT_SIZE", name, meta[3]));
        start_frame(accepted);
        if (plan_fetched != meta[5])
            fail($sformatf("case %s: stripe rules give %0d fetched pixels, meta says %0d", name, plan_fetched, meta[5]));
        if (!accepted) begin
            fail($sformatf("case %s: START refused", name));
            return;
        end
        run_accepted(name, check_hist, extra_irq);
    endtask

    task automatic run_accepted(string name, bit check_hist, logic [4:0] extra_irq);
        logic [4:0] irq_status;
        wait_frame(name, frame_limit(expect_pixels), irq_status);
        check_frame(name, irq_status, expect_irq | extra_irq);
        compare_output(name);
        if (check_hist && expect_hist)
            compare_histogram(name);
        clear_irq();
    endtask

    // ------------------------------------------------------------------------
    // Predicted frames
    // ------------------------------------------------------------------------

    task automatic write_if_changed(logic [15:0] address, logic [31:0] value);
        if (shadow[address >> 2] !== (value & register_mask(address)))
            write_ok(address, value);
    endtask

    // Colour path of one unscaled pixel: vout = 4p, hout = w, then CSC1,
    // CSC2, LUT, blend and dither as the frame registers select
    function automatic logic [11:0] csc_component(logic [11:0] in [0:2], logic [15:0] base, int i);
        longint sum;
        longint offset;
        sum = 512;
        for (int j = 0; j < 3; j++)
            sum = sum + longint'($signed(shadow[(base >> 2) + 3 * i + j][13:0])) * in[j];
        offset = $signed(shadow[(base >> 2) + 9 + i][12:0]);
        return clamp(floor_div(sum, 1024) + offset, 0, 4095);
    endfunction

    function automatic logic [31:0] color_model(logic [31:0] source, logic [31:0] destination, int x, int y,
                                                logic [4:0] ctrl, logic [7:0] galpha);
        logic [11:0] value [0:2];
        logic [11:0] first [0:2];
        logic [1:0]  alpha;
        logic [9:0]  result [0:2];
        longint      a8;
        longint      d;
        longint      word;
        int          threshold [0:15];
        threshold = '{0, 8, 2, 10, 12, 4, 14, 6, 3, 11, 1, 9, 15, 7, 13, 5};

        for (int c = 0; c < 3; c++)
            value[c] = 4 * source[20 - 10 * c +: 10];
        for (int c = 0; c < 3; c++)
            first[c] = csc_component(value, REG_CSC1, c);
        for (int c = 0; c < 3; c++)
            value[c] = csc_component(first, REG_CSC2, c);
        if (ctrl[4])
            for (int c = 0; c < 3; c++) begin
                word = lut_shadow[c][value[c][11:4]];
                value[c] = clamp(word[15:0] + floor_div(longint'($signed(word[31:16])) * value[c][3:0], 16), 0, 65535) >> 4;
            end
        alpha = source[31:30];
        if (ctrl[0]) begin
            a8 = ((85 * (ctrl[1] ? destination[31:30] : source[31:30])) * (galpha + 1)) >> 8;
            for (int c = 0; c < 3; c++) begin
                d = 4 * destination[20 - 10 * c +: 10];
                value[c] = d + floor_div(a8 * (value[c] - d) + 128, 256);
            end
            alpha = destination[31:30];
        end
        for (int c = 0; c < 3; c++) begin
            if (ctrl[2])
                result[c] = ((4 * value[c] + threshold[4 * (y % 4) + x % 4]) >> 4) > 1023 ? 1023 : (4 * value[c] + threshold[4 * (y % 4) + x % 4]) >> 4;
            else
                result[c] = ((value[c] + 2) >> 2) > 1023 ? 1023 : (value[c] + 2) >> 2;
        end
        return {alpha, result[0], result[1], result[2]};
    endfunction

    // Surface layout of the next predicted frame, drawn at random unless a
    // test has drawn it already and kept it
    int layout_src_base;
    int layout_src_stride;
    int layout_dst_base;
    int layout_dst_stride;
    int layout_out_base;
    bit layout_kept;

    function automatic void choose_layout(int width, int src_width);
        layout_src_base   = 32'h0001_0000 + random_range(0, 255) * 32;
        layout_src_stride = ((src_width * 4 + 31) / 32) * 32 + random_range(0, 40) * 32;
        layout_dst_base   = 32'h0004_0000 + random_range(0, 511) * 16;
        layout_dst_stride = ((width * 4 + 15) / 16) * 16 + random_range(0, 40) * 16;
        layout_out_base   = 32'h0008_0000 + random_range(0, 15) * 256;
    endfunction

    // Source, destination and expected output of a frame. The output is
    // wider or taller than the source when asked, so that columns and rows
    // clamp. A scaled frame is predicted only for coefficient tables that
    // take the tap at floor(x * h) and floor(y * v) alone (nearest_tables).
    function automatic void predicted_memory_now(int width, int height, int src_width, int src_height, int stripe,
                                                 int pitch_extra, logic [4:0] ctrl, logic [7:0] galpha,
                                                 int hstep, int vstep);
        int src_base;
        int src_stride;
        int dst_base;
        int dst_stride;
        int out_base;
        int out_pitch;
        int tile_rows;
        int region;
        int offset;
        int x;
        int y;
        logic [31:0] pixel;
        logic [9:0]  luma;

        if (!layout_kept)
            choose_layout(width, src_width);
        layout_kept = 1'b0;
        src_base   = layout_src_base;
        src_stride = layout_src_stride;
        dst_base   = layout_dst_base;
        dst_stride = layout_dst_stride;
        out_base   = layout_out_base;
        out_pitch  = (width / 8) * 256 + pitch_extra * 256;
        tile_rows  = (height + 7) / 8;
        region     = tile_rows * out_pitch / 4;

        for (int r = 0; r < src_height; r++)
            for (int c = 0; c < src_width; c++)
                u_memory.mem[(src_base >> 2) + r * (src_stride >> 2) + c] = random32();
        if (ctrl[0])
            for (int r = 0; r < height; r++)
                for (int c = 0; c < width; c++)
                    u_memory.mem[(dst_base >> 2) + r * (dst_stride >> 2) + c] = random32();

        if (region > EXPECT_WORDS)
            fail("predicted frame larger than the bench's expect buffer");
        expect_base   = out_base >> 2;
        expect_count  = region;
        expect_irq    = IRQ_DONE;
        expect_pixels = width * height;
        expect_hist   = ctrl[3];
        for (int i = 0; i < 256; i++)
            hist_expect[i] = 0;
        for (int i = 0; i < region; i++) begin
            offset = i * 4;
            y = (offset / out_pitch) * 8 + (offset % 256) / 32;
            x = ((offset % out_pitch) / 256) * 8 + (offset % 32) / 4;
            u_memory.mem[expect_base + i] = 32'hDEAD_BEEF;
            expect_word[i] = 32'hDEAD_BEEF;
            if (x < width && y < height && (offset % out_pitch) < (width / 8) * 256) begin
                pixel = color_model(u_memory.mem[(src_base >> 2)
                                                 + clamp((longint'(y) * vstep) >> 16, 0, src_height - 1) * (src_stride >> 2)
                                                 + clamp((longint'(x) * hstep) >> 16, 0, src_width - 1)],
                                    u_memory.mem[(dst_base >> 2) + y * (dst_stride >> 2) + x], x, y, ctrl, galpha);
                expect_word[i] = pixel;
                luma = (77 * pixel[29:20] + 150 * pixel[19:10] + 29 * pixel[9:0]) >> 10;
                hist_expect[luma] = hist_expect[luma] + 1;
            end
        end

        frame_writes = 0;
        add_write(REG_CTRL, ctrl);
        add_write(REG_GALPHA, galpha);
        add_write(REG_SRC_BASE, src_base);
        add_write(REG_SRC_STRIDE, src_stride);
        add_write(REG_SRC_SIZE, (src_height << 16) | src_width);
        add_write(REG_DST_BASE, dst_base);
        add_write(REG_DST_STRIDE, dst_stride);
        add_write(REG_OUT_BASE, out_base);
        add_write(REG_OUT_PITCH, out_pitch);
        add_write(REG_OUT_SIZE, (height << 16) | width);
        add_write(REG_HSTEP, hstep);
        add_write(REG_VSTEP, vstep);
        add_write(REG_STRIPE, stripe);
        add_write(REG_IRQ_ENABLE, 32'h1F);
    endfunction

    function automatic void add_write(logic [15:0] address, logic [31:0] value);
        frame_address[frame_writes] = address;
        frame_value[frame_writes]   = value;
        frame_writes = frame_writes + 1;
    endfunction

    task automatic predicted_frame_setup(int width, int height, int src_width, int src_height, int stripe,
                                         int pitch_extra, logic [4:0] ctrl, logic [7:0] galpha,
                                         int hstep = 32'h10000, int vstep = 32'h10000);
        service_width      = width;
        service_height     = height;
        service_src_width  = src_width;
        service_src_height = src_height;
        service_stripe     = stripe;
        service_extra      = pitch_extra;
        service_ctrl       = ctrl;
        service_galpha     = galpha;
        service_hstep      = hstep;
        service_vstep      = vstep;
        service(SERVICE_FRAME, "");
        for (int i = 0; i < frame_writes; i++)
            write_if_changed(frame_address[i], frame_value[i]);
    endtask

    // Unity matrices and every stage off give out = in
    task automatic identity_frame_setup(int width, int height, int stripe, int pitch_extra);
        for (int i = 0; i < 9; i++) begin
            write_if_changed(REG_CSC1 + i * 4, (i % 4 == 0) ? 32'd1024 : 32'd0);
            write_if_changed(REG_CSC2 + i * 4, (i % 4 == 0) ? 32'd1024 : 32'd0);
        end
        for (int i = 0; i < 3; i++) begin
            write_if_changed(16'h074 + i * 4, 32'h0);
            write_if_changed(16'h0A4 + i * 4, 32'h0);
        end
        predicted_frame_setup(width, height, width, height, stripe, pitch_extra, 5'h0, 8'hFF);
    endtask

    task automatic predicted_frame(string what);
        bit         accepted;
        logic [4:0] irq_status;
        if (expect_hist)
            write_ok(REG_HIST_CLEAR, 32'h1);
        clear_irq();
        start_frame(accepted);
        if (!accepted) begin
            fail($sformatf("%s: START refused", what));
            return;
        end
        wait_frame(what, frame_limit(expect_pixels), irq_status);
        check_frame(what, irq_status, IRQ_DONE);
        compare_output(what);
        if (expect_hist)
            compare_histogram(what);
        clear_irq();
    endtask

    task automatic identity_frame(string what, int width, int height, int stripe);
        identity_frame_setup(width, height, stripe, random_range(0, 1));
        predicted_frame(what);
    endtask

    // An access that a domain in reset must refuse: PSLVERR within a few
    // cycles, REFUSED for START, and no AXI traffic
    task automatic refused_at_once(string what, bit write, logic [15:0] address, logic [31:0] data);
        logic [31:0] read;
        logic [4:0]  irq_status;
        bit          slverr;
        bit          aborted;
        int          ar_before;
        ar_before = u_memory.ar_count;
        apb_access(write, address, data, read, slverr, aborted);
        if (!slverr)
            fail({what, " ended OKAY"});
        else if (apb_result_cycles != 2)
            fail($sformatf("%s: PSLVERR after %0d access cycles, 2 expected", what, apb_result_cycles));
        if (address == REG_START) begin
            read_irq(irq_status);
            if ((irq_status & IRQ_REFUS) == 0)
                fail($sformatf("%s: IRQ_STATUS 0x%02x, REFUSED expected", what, irq_status));
            write_ok(REG_IRQ_STATUS, IRQ_REFUS);
        end
        if (u_memory.ar_count != ar_before)
            fail({what, ": AXI reads after a refused access"});
    endtask

    // START until accepted; every refusal must set REFUSED or TIMEOUT and
    // start nothing
    task automatic start_until_accepted(string what, output bit accepted);
        logic [4:0] irq_status;
        int         ar_before;
        int         aw_before;
        accepted = 1'b0;
        for (int tries = 0; tries < 40 && !accepted; tries++) begin
            ar_before = u_memory.ar_count;
            aw_before = u_memory.aw_count;
            start_frame(accepted);
            if (!accepted) begin
                read_irq(irq_status);
                if ((irq_status & (IRQ_REFUS | IRQ_TIME)) == 0)
                    fail($sformatf("%s: START refused with IRQ_STATUS 0x%02x (REFUSED or TIMEOUT expected)", what, irq_status));
                write_ok(REG_IRQ_STATUS, IRQ_REFUS | IRQ_TIME);
                u_memory.plan_on = 1'b0;
                wait_ns(100.0);
                if (u_memory.ar_count != ar_before || u_memory.aw_count != aw_before)
                    fail($sformatf("%s: AXI traffic after a refused START", what));
            end
        end
        if (!accepted)
            fail($sformatf("%s: START refused 40 times", what));
    endtask

    // ------------------------------------------------------------------------
    // Rates
    // ------------------------------------------------------------------------

    // Output pixels per 1000 cycles of the pipe's source clock, measured at
    // the write port. The first accepted W beat ends the frame's first eight
    // pixels and the last one ends the frame, so the pixels between them are
    // (pixels - 8) over (last - first) / period. FIFO and fclk latencies
    // shift both ends alike; fclk sampling adds about one fclk cycle of error.
    function automatic real output_rate(real period);
        real cycles;
        cycles = (u_memory.w_last_time - u_memory.w_first_time) / period;
        if (cycles <= 0.0)
            return 0.0;
        return 1000.0 * (expect_pixels - 8) / cycles;
    endfunction

    // Output pixels per 1000 cycles over the write beats of stripes first
    // to last (of stripe_width pixels, the last one narrower), counted from
    // 20% to 90% of those beats: eight pixels a beat between the two beats'
    // times. Every stripe of a frame is written before the next one.
    function automatic real window_rate(real period, int width, int height, int stripe_width,
                                        int first, int last);
        int  begin_beat;
        int  count;
        int  b0;
        int  b1;
        real cycles;
        begin_beat = 0;
        count      = 0;
        for (int k = 0; k * stripe_width < width; k++) begin
            int n;
            n = (stripe_width < width - k * stripe_width) ? stripe_width : width - k * stripe_width;
            if (k < first)
                begin_beat = begin_beat + height * (n / 8);
            else if (k <= last)
                count = count + height * (n / 8);
        end
        b0 = begin_beat + (count * 2) / 10;
        b1 = begin_beat + (count * 9) / 10;
        if (count < 10 || b1 >= u_memory.w_beats || b1 >= PLAN_BEATS) begin
            fail($sformatf("rate window: beats %0d to %0d of %0d written", b0, b1, u_memory.w_beats));
            return 0.0;
        end
        cycles = (u_memory.w_time[b1] - u_memory.w_time[b0]) / period;
        if (cycles <= 0.0)
            return 0.0;
        return 1000.0 * 8.0 * (b1 - b0) / cycles;
    endfunction

    // Fetched pixels per 1000 pipe cycles, estimated at the read port. A
    // source burst is issued only when the source FIFO (64 entries) has room
    // for all of it, so in steady state burst m issues when the pipe has
    // taken beat (end of m) - 64 of the frame. Between the first row-starting
    // burst after the FIFO has filled and the last row-starting burst, the
    // pipe has therefore written the pixels of beats [end(m1) - 64,
    // end(m2) - 64) into the line buffers. The plan gives each beat's pixels
    // (beats at row ends hold fewer than eight).
    function automatic real fetch_rate(real period);
        int  first;
        int  last;
        real cycles;
        longint pixels;
        first = -1;
        last  = -1;
        for (int m = 0; m < u_memory.src_bursts; m++) begin
            if (u_memory.src_ar_row[m] && u_memory.src_ar_end[m] >= 64 + 32 && first < 0)
                first = m;
            if (u_memory.src_ar_row[m])
                last = m;
        end
        if (first < 0 || last <= first)
            return 0.0;
        pixels = src_prefix[u_memory.src_ar_end[last] - 64] - src_prefix[u_memory.src_ar_end[first] - 64];
        cycles = (u_memory.src_ar_time[last] - u_memory.src_ar_time[first]) / period;
        note($sformatf("fetch window: bursts %0d to %0d, %0d pixels in %0.1f cycles", first, last, pixels, cycles));
        return 1000.0 * pixels / cycles;
    endfunction

    // ------------------------------------------------------------------------
    // Service process
    // ------------------------------------------------------------------------

    // Long untimed routines run in this one process, called through a
    // zero-time request, because Verilator copies a routine into every
    // process and call site that uses it
    localparam SERVICE_PLAN     = 1;
    localparam SERVICE_LOAD     = 2;
    localparam SERVICE_COMPARE  = 3;
    localparam SERVICE_FRAME = 4;

    int          service_requests;
    int          service_served;
    int          service_code;
    string       service_text;
    int          service_width;
    int          service_height;
    int          service_src_width;
    int          service_src_height;
    logic [4:0]  service_ctrl;
    logic [7:0]  service_galpha;
    int          service_stripe;
    int          service_extra;
    int          service_hstep;
    int          service_vstep;
    logic [15:0] frame_address [0:63];
    logic [31:0] frame_value   [0:63];
    int          frame_writes;

    task automatic service(int code, string text);
        service_code     = code;
        service_text     = text;
        service_requests = service_requests + 1;
        wait (service_served == service_requests);
    endtask

    initial begin
        service_requests = 0;
        service_served   = 0;
        frame_writes  = 0;
        forever begin
            wait (service_requests != service_served);
            case (service_code)
                SERVICE_PLAN:     arm_frame_now();
                SERVICE_LOAD:     load_case_now(service_text);
                SERVICE_COMPARE:  compare_output_now(service_text);
                SERVICE_FRAME: predicted_memory_now(service_width, service_height, service_src_width, service_src_height,
                                                       service_stripe, service_extra, service_ctrl, service_galpha,
                                                       service_hstep, service_vstep);
                default:          fail("unknown service request");
            endcase
            service_served = service_served + 1;
        end
    end

    task automatic arm_frame();
        service(SERVICE_PLAN, "");
    endtask

    task automatic load_case(string name);
        service(SERVICE_LOAD, name);
    endtask

    task automatic compare_output(string what);
        service(SERVICE_COMPARE, what);
    endtask

    // Coefficient tables that keep only the centre tap at unity in every
    // phase (horizontal tap 1, vertical tap (VTAPS - 1) / 2), so a scaled
    // frame samples source pixel (floor(x * h), floor(y * v))
    task automatic nearest_tables();
        for (int phase = 0; phase < 32; phase++) begin
            write_ok(TBL_HCOEF + phase * 8, 32'd128 << 9);
            write_ok(TBL_HCOEF + phase * 8 + 4, 32'h0);
            write_ok(TBL_VCOEF + phase * 8, 32'd128 << (9 * ((VTAPS - 1) / 2)));
            write_ok(TBL_VCOEF + phase * 8 + 4, 32'h0);
        end
    endtask

    // Every frame register rewritten while a frame runs: the frame keeps
    // the values of its START, and the next frame takes the new ones
    task automatic rewrite_during_frame();
        bit          accepted;
        logic [4:0]  irq_status;
        logic [31:0] started [0:63];
        logic [15:0] address;
        int          served;

        nearest_tables();
        traffic(300, 60);
        predicted_frame_setup(128, 8, 192, 8, 32, 1, 5'h0F, 8'h40, 32'h18000, 32'h0C000);
        write_ok(REG_HIST_CLEAR, 32'h1);
        clear_irq();
        for (int i = 0; i < 64; i++)
            started[i] = shadow[i];
        start_frame(accepted);
        if (!accepted) begin
            fail("rewrite: START of the first frame refused");
            return;
        end

        // OUT_SIZE first, so that it lands before the later stripes start
        choose_layout(64, 70);
        write_ok(REG_OUT_SIZE, (6 << 16) | 64);
        write_ok(REG_STRIPE, 24);
        write_ok(REG_HSTEP, 32'h14000);
        write_ok(REG_VSTEP, 32'h0A000);
        write_ok(REG_SRC_SIZE, (3 << 16) | 70);
        write_ok(REG_SRC_BASE, layout_src_base);
        write_ok(REG_SRC_STRIDE, layout_src_stride);
        write_ok(REG_DST_BASE, layout_dst_base);
        write_ok(REG_DST_STRIDE, layout_dst_stride);
        write_ok(REG_OUT_BASE, layout_out_base);
        write_ok(REG_OUT_PITCH, (64 / 8) * 256);
        write_ok(REG_CTRL, 32'h01);
        write_ok(REG_GALPHA, 32'hC3);
        for (int i = 0; i < 12; i++) begin
            for (int m = 0; m < 2; m++) begin
                logic [31:0] value;
                address = (m == 0 ? REG_CSC1 : REG_CSC2) + i * 4;
                do
                    value = (i >= 9) ? random_range(-300, 300) : ((i % 4 == 0) ? random_range(700, 1300) : random_range(-400, 400));
                while ((value & register_mask(address)) == started[address >> 2]);
                write_ok(address, value);
            end
        end
        for (int i = 1; i < 44; i++) begin
            address = i * 4;
            if (register_mask(address) != 0 && address != REG_CLKSEL && address != REG_IRQ_ENABLE
                    && shadow[i] == started[i])
                fail($sformatf("rewrite: 0x%04x was not given a new value", address));
        end
        if (u_memory.w_beats >= u_memory.plan_out_beats)
            fail("rewrite: the first frame ended before its registers were rewritten");

        wait_frame("rewrite, running frame", frame_limit(expect_pixels), irq_status);
        check_frame("rewrite, running frame", irq_status, IRQ_DONE);
        compare_output("rewrite, running frame");
        compare_histogram("rewrite, running frame");
        clear_irq();

        // The next frame with the values written during the first; the
        // prediction keeps them, so nothing is written again
        served = apb_served;
        layout_kept = 1'b1;
        predicted_frame_setup(64, 6, 70, 3, 24, 0, 5'h01, 8'hC3, 32'h14000, 32'h0A000);
        if (apb_served != served)
            fail("rewrite: the next frame's prediction differs from the values written during the first");
        predicted_frame("rewrite, next frame");
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    task automatic test_workload();
        real rate;
        traffic(150, 100);
        run_case("workload", 1'b1, 5'h0);
        rate = output_rate(period_a);
        $display("FIGURE pixels_per_kcycle %0.1f", rate);
    endtask

    // The rate runs alone, for builds at another tap count
    task automatic test_uprate();
        upscale_rates();
    endtask

    task automatic test_upscale();
        real rate;
        traffic(150, 100);
        run_case("upscale", 1'b1, 5'h0);
        rate = output_rate(period_a);
        $display("FIGURE upscale_pixels_per_kcycle %0.1f", rate);
        upscale_rates();
    endtask

    task automatic test_downscale();
        real rate;
        traffic(150, 100);
        run_case("downscale", 1'b1, 5'h0);
        rate = fetch_rate(period_a);
        note($sformatf("output rate %0.1f pixels per 1000 cycles", output_rate(period_a)));
        $display("FIGURE downscale_input_per_kcycle %0.1f", rate);
    endtask

    // Upscaling rate with the vertical filter bypassed and in use, at the
    // widest and the narrowest stripes, inside stripes and across stripe
    // changes. Read data returns 20 ns after each AR and write responses
    // 10 ns after the last beat, every channel always ready; every HCOEF and
    // VCOEF phase holds a written word. The rate is counted from 20% to 90%
    // of the write beats of stripes first to last.
    task automatic uprate_window(string what, int width, int height, int src_width, int src_height,
                                 int stripe, int hstep, int vstep, real period, int first, int last);
        real rate;
        predicted_frame_setup(width, height, src_width, src_height, stripe, 0, 5'h0, 8'hFF, hstep, vstep);
        predicted_frame(what);
        rate = window_rate(period, width, height, stripe, first, last);
        $display("- %s: %0.1f output pixels per 1000 cycles", what, rate);
        if (rate < 996.0)
            fail($sformatf("%s: %0.1f output pixels per 1000 cycles, below 996", what, rate));
    endtask

    // Each stripe from first to last on its own, in one frame
    task automatic uprate_stripes(string what, int width, int height, int src_width, int src_height,
                                  int stripe, int hstep, int vstep, real period, int first, int last);
        real rate;
        predicted_frame_setup(width, height, src_width, src_height, stripe, 0, 5'h0, 8'hFF, hstep, vstep);
        predicted_frame(what);
        for (int k = first; k <= last; k++) begin
            rate = window_rate(period, width, height, stripe, k, k);
            $display("- %s, inside stripe %0d: %0.1f output pixels per 1000 cycles", what, k, rate);
            if (rate < 996.0)
                fail($sformatf("%s, inside stripe %0d: %0.1f output pixels per 1000 cycles, below 996", what, k, rate));
        end
    endtask

    task automatic uprate_frame(string what, int width, int height, int src_width, int src_height,
                                int stripe, int hstep, int vstep, real period);
        uprate_window(what, width, height, src_width, src_height, stripe, hstep, vstep, period, 0, 8191);
    endtask

    // With the vertical filter in use, each stripe change waits for one
    // source row of W = CE - CS + 1 pixels at VTAPS = 3, two at 4 and 5, to
    // be written (specification, section 3.8); the frame is held to that
    // bound, counted from its first to its last write beat
    task automatic refill_frame(string what, int width, int height, int src_width, int src_height,
                                int stripe, int hstep, int vstep, real period);
        real rate;
        real bound;
        predicted_frame_setup(width, height, src_width, src_height, stripe, 0, 5'h0, 8'hFF, hstep, vstep);
        predicted_frame(what);
        rate  = output_rate(period);
        bound = 1000.0 * width * height / (width * height + plan_refill);
        $display("- %s: %0.1f output pixels per 1000 cycles, stated bound %0.1f", what, rate, bound);
        if (rate < bound - 1.0)
            fail($sformatf("%s: %0.1f output pixels per 1000 cycles, below the stated %0.1f", what, rate, bound));
    endtask

    task automatic upscale_rates();
        nearest_tables();
        traffic(20, 100);
        u_memory.b_delay_ps = 10000;
        uprate_frame("h 0xFFDD, v 1.0, stripe 248", 248, 64, 249, 66, 248, 32'h0FFDD, 32'h10000, period_a);
        uprate_frame("h 0xFFDD, v 1.0, stripes 248 of a 496 frame", 496, 32, 497, 34, 248, 32'h0FFDD, 32'h10000,
                     period_a);
        uprate_frame("h 0xFFFF, v 1.0, stripe 8", 248, 64, 249, 66, 8, 32'h0FFFF, 32'h10000, period_a);
        uprate_frame("h 0xFFFF, v 0xFFFF, stripe 248", 248, 64, 249, 66, 248, 32'h0FFFF, 32'h0FFFF, period_a);
        uprate_frame("h 0xFFFF, v 0x4000, stripe 8 of an 8 frame", 8, 512, 9, 130, 8, 32'h0FFFF, 32'h04000,
                     period_a);
        // Vertical scaling alone, one stripe
        uprate_frame("h 1.0, v 0xFFFF, stripe 8 of an 8 frame", 8, 32, 10, 33, 8, 32'h10000, 32'h0FFFF, period_a);
        uprate_frame("h 1.0, v 0xC000, stripe 8 of an 8 frame", 8, 32, 10, 33, 8, 32'h10000, 32'h0C000, period_a);
        uprate_frame("h 1.0, v 0xFFFF, stripe 16 of a 16 frame", 16, 32, 18, 33, 16, 32'h10000, 32'h0FFFF, period_a);
        uprate_frame("h 1.0, v 0xFFFF, stripe 64 of a 64 frame", 64, 32, 66, 33, 64, 32'h10000, 32'h0FFFF, period_a);
        // Interior stripes whose rows are W = n + 3 pixels
        uprate_stripes("h 0xFFFF, v 0xFFFF, stripe 8", 32, 32, 33, 33, 8, 32'h0FFFF, 32'h0FFFF,
                       period_a, 1, 2);
        uprate_stripes("h 0xFFFF, v 0xE000, stripe 8", 32, 32, 33, 33, 8, 32'h0FFFF, 32'h0E000,
                       period_a, 1, 2);
        uprate_stripes("h 0xFFFF, v 0xFFFF, stripe 16", 64, 32, 65, 33, 16, 32'h0FFFF, 32'h0FFFF,
                       period_a, 1, 2);
        uprate_stripes("h 0xFFFF, v 0xFFFF, stripe 64", 256, 32, 257, 33, 64, 32'h0FFFF, 32'h0FFFF,
                       period_a, 1, 2);
        uprate_stripes("h 0xFFFF, v 0xFFFF, stripe 248", 496, 16, 497, 17, 248, 32'h0FFFF, 32'h0FFFF,
                       period_a, 1, 1);
        // Stripe changes with v = 1.0, short stripes of few rows
        uprate_frame("h 1.0, v 1.0, stripe 8 of 8 rows", 256, 8, 258, 10, 8, 32'h10000, 32'h10000, period_a);
        uprate_frame("h 1.0, v 1.0, stripe 8 of 16 rows", 256, 16, 258, 18, 8, 32'h10000, 32'h10000, period_a);
        uprate_frame("h 1.0, v 1.0, stripe 16 of 8 rows", 512, 8, 514, 10, 16, 32'h10000, 32'h10000, period_a);
        uprate_frame("h 0xFFFF, v 1.0, stripe 8 of 8 rows", 256, 8, 258, 10, 8, 32'h0FFFF, 32'h10000, period_a);
        // Stripe changes with the vertical filter in use
        refill_frame("h 0xFFFF, v 0x4000, stripe 64", 248, 64, 249, 18, 64, 32'h0FFFF, 32'h04000, period_a);
        refill_frame("h 0xF000, v 0x4000, stripe 8", 248, 64, 233, 18, 8, 32'h0F000, 32'h04000, period_a);
        refill_frame("h 0xFFFF, v 0xC000, stripe 8", 248, 64, 249, 50, 8, 32'h0FFFF, 32'h0C000, period_a);
        refill_frame("h 0xFFFF, v 0xC000, stripe 8 of a 64 frame", 64, 64, 65, 50, 8, 32'h0FFFF, 32'h0C000,
                     period_a);
        refill_frame("h 0x8000, v 0x8000, stripe 128", 512, 64, 257, 33, 128, 32'h08000, 32'h08000, period_a);
        refill_frame("h 0xFFFF, v 0xC000, stripe 64", 256, 64, 257, 50, 64, 32'h0FFFF, 32'h0C000, period_a);
        refill_frame("h 1.0, v 0x8000, stripe 128", 512, 32, 512, 17, 128, 32'h10000, 32'h08000, period_a);
        write_ok(REG_CLKSEL, 32'h1);
        wait_clock_status(ST_CLK_B, "low mode");
        uprate_frame("low mode, h 0xFFFF, v 1.0, stripe 8", 248, 64, 249, 66, 8, 32'h0FFFF, 32'h10000,
                     PLL_B_PERIOD);
        uprate_frame("low mode, h 1.0, v 1.0, stripe 8 of 8 rows", 256, 8, 258, 10, 8, 32'h10000, 32'h10000,
                     PLL_B_PERIOD);
        uprate_frame("low mode, h 0xFFFF, v 1.0, stripe 8 of 8 rows", 256, 8, 258, 10, 8, 32'h0FFFF, 32'h10000,
                     PLL_B_PERIOD);
        uprate_frame("low mode, h 1.0, v 0xFFFF, stripe 8 of an 8 frame", 8, 32, 10, 33, 8, 32'h10000, 32'h0FFFF,
                     PLL_B_PERIOD);
        uprate_stripes("low mode, h 0xFFFF, v 0xFFFF, stripe 8", 32, 32, 33, 33, 8, 32'h0FFFF,
                       32'h0FFFF, PLL_B_PERIOD, 1, 2);
        refill_frame("low mode, h 0xFFFF, v 0xC000, stripe 8", 248, 64, 249, 50, 8, 32'h0FFFF, 32'h0C000,
                     PLL_B_PERIOD);
        write_ok(REG_CLKSEL, 32'h0);
        wait_clock_status(ST_CLK_A, "high mode");

        // A starved source stops the line buffer writer inside rows, at odd
        // addresses on stripes whose fetched range starts at an odd column
        traffic(300, 10);
        predicted_frame_setup(64, 8, 40, 10, 8, 0, 5'h0, 8'hFF, 32'h08000, 32'h10000);
        predicted_frame("starved source, h 0x8000, stripe 8");

        // Table accesses after a scaled frame reach the phase they address
        for (int phase = 0; phase < 32; phase++) begin
            write_ok(TBL_HCOEF + phase * 8, (32'd128 << 9) + phase);
            write_ok(TBL_HCOEF + phase * 8 + 4, 32'h0);
        end
        for (int phase = 0; phase < 32; phase++)
            read_expect(TBL_HCOEF + phase * 8, (32'd128 << 9) + phase, "HCOEF after a scaled frame");
        nearest_tables();
    endtask

    task automatic wait_clock_status(logic [4:0] expected, string what);
        logic [4:0] status;
        real        deadline;
        deadline = $realtime + 2000.0;
        read_status(status);
        while ((status & (ST_CLK_A | ST_CLK_B)) != expected && $realtime < deadline)
            read_status(status);
        if ((status & (ST_CLK_A | ST_CLK_B)) != expected)
            fail($sformatf("%s: STATUS clock bits 0x%02x, expected 0x%02x", what, status & (ST_CLK_A | ST_CLK_B), expected));
    endtask

    // DR-15: vertical down with horizontal up, in low mode
    task automatic test_low();
        real rate;
        write_ok(REG_CLKSEL, 32'h1);
        wait_clock_status(ST_CLK_B, "low mode");
        traffic(150, 100);
        run_case("mixed", 1'b1, 5'h0);
        rate = output_rate(PLL_B_PERIOD);
        $display("FIGURE mixed_pixels_per_kcycle %0.1f", rate);
        // The stated rate is about 0.65 pixels per cycle on whole 160-pixel
        // stripes; this frame's second stripe is 80 pixels wide, which
        // raises it to about 0.68, and 675 holds the frame to that
        if (rate < 675.0)
            fail($sformatf("mixed scaling runs at %0.1f pixels per 1000 cycles, below 675 on this frame", rate));
        read_expect(REG_CLKSEL, 32'h1, "CLKSEL after a low-mode frame");
    endtask

    // Switch between frames, during a frame, and away from a stopped pll_a
    task automatic test_clkswitch();
        bit         accepted;
        logic [4:0] status;
        logic [4:0] irq_status;

        traffic(0, 100);
        wait_clock_status(ST_CLK_A, "after reset");
        identity_frame("clkswitch on pll_a", 32, 4, 16);

        write_ok(REG_CLKSEL, 32'h1);
        wait_clock_status(ST_CLK_B, "switch a to b between frames");
        identity_frame("clkswitch on pll_b", 32, 4, 16);

        write_ok(REG_CLKSEL, 32'h0);
        wait_clock_status(ST_CLK_A, "switch b to a between frames");
        identity_frame("clkswitch back on pll_a", 24, 3, 8);

        // During a frame, both directions
        for (int direction = 0; direction < 2; direction++) begin
            load_case("small");
            program_case("small", 1'b1);
            clear_irq();
            write_ok(REG_IRQ_ENABLE, 32'h1F);
            start_frame(accepted);
            if (!accepted)
                fail("clkswitch: START refused");
            while (u_memory.w_beats < 4 && !irq)
                wait_fclk(4);
            write_ok(REG_CLKSEL, direction == 0 ? 32'h1 : 32'h0);
            if (u_memory.w_beats >= u_memory.plan_out_beats - 8)
                fail("clkswitch: the frame had ended before the switch, so the switch was not made during it");
            run_accepted(direction == 0 ? "switch a to b in a frame" : "switch b to a in a frame", 1'b1, 5'h0);
            wait_clock_status(direction == 0 ? ST_CLK_B : ST_CLK_A, "switch in a frame");
        end

        // DR-18: a switch away from a stopped pll_a cannot finish
        pll_a_running = 1'b0;
        wait_ns(50.0);
        write_ok(REG_CLKSEL, 32'h1);
        wait_ns(1000.0);
        read_status(status);
        if ((status & ST_CLK_B) != 0)
            fail($sformatf("stopped pll_a: STATUS 0x%02x shows pll_b enabled while pll_a's enable cannot drop", status));

        // pipe_rst_n clears the switch without a clock and returns CLKSEL to pll_a
        pulse_resets(1, RESET_MIN);
        wait_pclk(8);
        read_expect(REG_CLKSEL, 32'h0, "CLKSEL after pipe_rst_n");
        wait_clock_status(5'h0, "stopped pll_a after pipe_rst_n");
        read_status(status);
        if ((status & ST_PIPE) == 0)
            fail("stopped pll_a after pipe_rst_n: STATUS.PIPE_RESET clear without a pipe clock");

        // Software selects pll_b; its side enables because pll_a's is low
        write_ok(REG_CLKSEL, 32'h1);
        wait_clock_status(ST_CLK_B, "recovery onto pll_b");
        recover("recovery onto pll_b");
        run_case("small", 1'b1, 5'h0);

        // pll_a back, then select it again
        pll_a_running = 1'b1;
        wait_ns(100.0);
        write_ok(REG_CLKSEL, 32'h0);
        wait_clock_status(ST_CLK_A, "back to pll_a");
        identity_frame("back on pll_a", 64, 2, 32);

        // A selected pll_b that stops high: pipe_rst_n ends its level and
        // the switch comes up on pll_a
        write_ok(REG_CLKSEL, 32'h1);
        wait_clock_status(ST_CLK_B, "onto pll_b before it stops high");
        @(posedge pll_b);
        pll_b_running = 1'b0;
        wait_ns(50.0);
        pulse_resets(1, RESET_MIN);
        wait_pclk(8);
        read_expect(REG_CLKSEL, 32'h0, "CLKSEL after pipe_rst_n with pll_b stopped high");
        wait_clock_status(ST_CLK_A, "pll_b stopped high, after pipe_rst_n");
        recover("pll_b stopped high, after pipe_rst_n");
        read_status(status);
        if ((status & ST_PIPE) != 0)
            fail("pll_b stopped high: the pipe domain stays in reset, pipe_clk does not run");
        identity_frame("on pll_a with pll_b stopped high", 32, 4, 16);
        pll_b_running = 1'b1;
        wait_ns(100.0);

        scan_mode_frame();
    endtask

    // The root clocks are stopped low around a change of scan_mode, so that
    // no root sees a short pulse. pll_b keeps running, but the switch holds
    // it off while CLKSEL selects pll_a.
    task automatic set_scan_mode(bit value);
        pll_a_running = 1'b0;
        fclk_running  = 1'b0;
        pclk_running  = 1'b0;
        scan_running  = 1'b0;
        wait_ns(30.0);
        scan_mode = value;
        wait_ns(5.0);
        pll_a_running = !value;
        fclk_running  = !value;
        pclk_running  = !value;
        scan_running  = 1'b1;
        wait_ns(50.0);
    endtask

    // scan_mode with scan_en low: every root runs on scan_clk and every
    // reset synchronizer is held released, so the block works on scan_clk
    // alone and ignores its reset ports
    task automatic scan_mode_frame();
        logic [4:0] status;

        traffic(0, 100);
        identity_frame_setup(32, 2, 16, 0);
        write_ok(REG_GALPHA, 32'h5A);
        set_scan_mode(1'b1);

        read_expect(REG_ID, ID_VALUE, "scan mode");
        read_expect(REG_GALPHA, 32'h5A, "scan mode");
        read_expect(REG_OUT_SIZE, shadow[REG_OUT_SIZE >> 2], "scan mode");

        // Reset ports asserted: no domain enters reset
        pipe_rst_n = 1'b0;
        fclk_rst_n = 1'b0;
        pclk_rst_n = 1'b0;
        wait_ns(100.0);
        read_expect(REG_GALPHA, 32'h5A, "scan mode with pclk_rst_n asserted");
        read_status(status);
        if ((status & (ST_BUSY | ST_PIPE | ST_FCLK)) != 0)
            fail($sformatf("scan mode with the reset ports asserted: STATUS 0x%02x shows a domain in reset", status));
        write_ok(TBL_LUT + 4 * 9, 32'h2468_ACE0);
        read_expect(TBL_LUT + 4 * 9, 32'h2468_ACE0, "scan mode with pipe_rst_n asserted, LUT read-back");
        pipe_rst_n = 1'b1;
        fclk_rst_n = 1'b1;
        pclk_rst_n = 1'b1;
        wait_ns(50.0);

        // A frame on scan_clk through all three domains
        write_ok(REG_GALPHA, 32'hFF);
        predicted_frame("frame in scan mode");

        // Back in functional mode, after the resets
        set_scan_mode(1'b0);
        pulse_resets(7, RESET_MIN);
        wait_pclk(6);
        recover("after scan mode");
        wait_clock_status(ST_CLK_A, "after scan mode");
        identity_frame("after scan mode", 64, 2, 32);
    endtask

    // LUT write with pll_a stopped after each of the first 48 pll_a edges of
    // the transfer, then a register write and scan_mode. scan_mode holds the
    // pipe reset released, so a request that timed out while still in the
    // pipe-side synchronizer can land once scan_clk runs. The word must then
    // hold the timed-out write's data, never that of the register write.
    task automatic table_timeout_then_scan();
        logic [15:0] address;
        logic [31:0] previous;
        logic [31:0] written;
        logic [31:0] later;
        logic [31:0] data;
        logic [4:0]  irq_status;
        bit          slverr;
        bit          aborted;
        real         setup_before;
        string       what;
        int          timeouts;
        int          landed;

        traffic(0, 100);
        timeouts = 0;
        landed   = 0;
        for (int edges = 1; edges <= 48; edges++) begin
            what    = $sformatf("LUT write timeout, pll_a stopped after %0d edges", edges);
            address = TBL_LUT + 16'h400 * (edges % 3) + 4 * (100 + edges);
            written = random32();
            later   = ~written;
            do
                previous = random32();
            while (previous == written || previous == later);
            write_ok(address, previous);
            clear_irq();

            // Stop pll_a low after the chosen edge
            wait_pclk(1);
            setup_before = apb_setup_time;
            fork
                apb_access(1'b1, address, written, data, slverr, aborted);
                begin
                    wait (apb_setup_time != setup_before);
                    repeat (edges) @(posedge pll_a);
                    pll_a_running = 1'b0;
                end
            join
            if (slverr) begin
                timeouts = timeouts + 1;
                if (apb_result_cycles != 65)
                    fail($sformatf("%s: PSLVERR after %0d access cycles, 65 expected", what, apb_result_cycles));
                read_irq(irq_status);
                if (irq_status !== IRQ_TIME)
                    fail($sformatf("%s: IRQ_STATUS 0x%02x, TIMEOUT alone expected", what, irq_status));
            end

            // Another access, then scan_clk through every root
            write_ok(REG_OUT_BASE, later);
            set_scan_mode(1'b1);
            wait_ns(300.0);
            set_scan_mode(1'b0);
            pulse_resets(7, RESET_MIN);
            wait_pclk(6);
            recover(what);

            read_ok(address, data);
            if (data == later)
                fail($sformatf("%s: LUT word holds 0x%08x, the data of the register write after the timeout", what, data));
            else if (slverr ? (data != previous && data != written) : (data != written))
                fail($sformatf("%s: LUT word holds 0x%08x, expected 0x%08x%s", what, data, written,
                               slverr ? $sformatf(" or the old 0x%08x", previous) : ""));
            if (slverr && data == written)
                landed = landed + 1;
        end
        note($sformatf("LUT write timeouts: %0d of 48 timed out, %0d of these left the written data", timeouts, landed));
    endtask

    // DR-5, DR-6, DR-7: each reset alone in mid-traffic, then START in the
    // first cycle after; resets at minimum length alone and together
    task automatic test_resets();
        bit          accepted;
        bit          slverr;
        logic [4:0]  irq_status;
        logic [31:0] data;
        string       what;

        traffic(150, 90);

        for (int which = 0; which < 3; which++) begin
            what = $sformatf("mid-frame%s", reset_names(1 << which));
            load_case("small");
            program_case("small", 1'b1);
            clear_irq();
            write_ok(REG_IRQ_ENABLE, 32'h1F);
            start_frame(accepted);
            if (!accepted)
                fail({what, ": START refused"});
            while (u_memory.w_beats < 16 && u_memory.w_beats < u_memory.plan_out_beats - 8)
                wait_fclk(2);
            pulse_resets(1 << which, RESET_MIN + random_range(0, 30));

            // START in the first pclk cycle after the release
            start_frame(accepted);
            note({what, ": START in the first cycle after release ", accepted ? "accepted" : "refused"});
            if (which == 2) begin
                // The register file is back at its reset values: OUT_SIZE 0 is refused
                if (accepted)
                    fail({what, ": START with reset registers accepted"});
                read_irq(irq_status);
                if (irq_status !== IRQ_REFUS)
                    fail($sformatf("%s: IRQ_STATUS 0x%02x after a refused START, REFUSED alone expected", what, irq_status));
                clear_irq();
                program_case("small", 1'b0);
                write_ok(REG_IRQ_ENABLE, 32'h1F);
                start_until_accepted(what, accepted);
            end else begin
                read_irq(irq_status);
                if ((irq_status & IRQ_ABORT) == 0)
                    fail($sformatf("%s: IRQ_STATUS 0x%02x, ABORT expected", what, irq_status));
                write_ok(REG_IRQ_STATUS, IRQ_ABORT);
                if (!accepted) begin
                    if ((irq_status & (IRQ_REFUS | IRQ_TIME)) == 0)
                        fail($sformatf("%s: START refused with IRQ_STATUS 0x%02x", what, irq_status));
                    write_ok(REG_IRQ_STATUS, IRQ_REFUS | IRQ_TIME);
                    start_until_accepted(what, accepted);
                end
            end

            // The histogram holds part of the aborted frame, so only the output is compared here
            if (accepted)
                run_accepted({what, ", next frame"}, 1'b0, 5'h0);
            recover(what);
            write_ok(REG_HIST_CLEAR, 32'h1);
            run_case("small", 1'b1, 5'h0);
        end

        // pclk_rst_n after the pipe has pushed every beat but before any is
        // written: the beats left in the output FIFO must not reach the
        // next frame
        what = "pclk_rst_n with the output FIFO full";
        traffic(0, 100);
        identity_frame_setup(64, 4, 64, 0);
        clear_irq();
        u_memory.aw_ready_pct = 0;
        u_memory.w_ready_pct  = 0;
        start_frame(accepted);
        if (!accepted)
            fail({what, ": START refused"});
        while (u_memory.reads_outstanding() != 0 || u_memory.src_index < u_memory.plan_src_beats)
            wait_fclk(8);
        wait_ns(1500.0);
        if (u_memory.w_beats != 0 || irq)
            fail({what, ": the frame moved with the write channel stalled"});
        pulse_resets(4, RESET_MIN);
        u_memory.aw_ready_pct = 100;
        u_memory.w_ready_pct  = 100;
        recover(what);
        identity_frame({what, ", next frame"}, 64, 4, 64);

        // A domain held in reset refuses at once what needs it
        for (int which = 0; which < 2; which++) begin
            logic [4:0] status;
            what = $sformatf("held%s", reset_names(1 << which));
            identity_frame_setup(32, 2, 32, 0);
            clear_irq();
            assert_resets(1 << which);
            wait_ns(60.0);
            read_status(status);
            if ((status & (which == 0 ? ST_PIPE : ST_FCLK)) == 0)
                fail($sformatf("%s: STATUS 0x%02x, %s expected", what, status, which == 0 ? "PIPE_RESET" : "FCLK_RESET"));
            refused_at_once({what, ": START"}, 1'b1, REG_START, 32'h1);
            if (which == 0) begin
                refused_at_once({what, ": LUT write"}, 1'b1, TBL_LUT + 4 * 3, 32'h0);
                refused_at_once({what, ": histogram read"}, 1'b0, TBL_HIST + 4 * 3, 32'h0);
                refused_at_once({what, ": coefficient read"}, 1'b0, TBL_VCOEF + 4, 32'h0);
                // CLKSEL reads 0 and ignores writes while pipe_rst_n is asserted
                write_ok(REG_CLKSEL, 32'h1);
                read_expect(REG_CLKSEL, 32'h0, "CLKSEL written during pipe_rst_n");
                shadow[REG_CLKSEL >> 2] = 32'h0;
            end else begin
                // Table accesses do not need the fclk domain
                write_ok(TBL_LUT + 4 * 5, 32'h1357_9BDF);
                read_expect(TBL_LUT + 4 * 5, 32'h1357_9BDF, {what, ": LUT read-back"});
            end
            read_irq(irq_status);
            if ((irq_status & IRQ_TIME) != 0)
                fail($sformatf("%s: IRQ_STATUS 0x%02x, refusals must not wait for the timeout", what, irq_status));
            release_resets(1 << which);
            if (which == 0) begin
                wait_pclk(8);
                read_expect(REG_CLKSEL, 32'h0, "CLKSEL after a write during pipe_rst_n");
            end
            recover(what);
            identity_frame({what, ", next frame"}, 32, 2, 32);
        end

        // CLKSEL survives pclk_rst_n and returns to pll_a with pipe_rst_n
        write_ok(REG_CLKSEL, 32'h1);
        wait_clock_status(ST_CLK_B, "CLKSEL 1");
        pulse_resets(4, RESET_MIN);
        wait_pclk(4);
        read_expect(REG_CLKSEL, 32'h1, "CLKSEL after pclk_rst_n");
        wait_clock_status(ST_CLK_B, "pipe clock after pclk_rst_n");
        recover("pclk_rst_n with CLKSEL 1");
        identity_frame("on pll_b after pclk_rst_n", 32, 2, 16);
        pulse_resets(1, RESET_MIN);
        wait_pclk(4);
        read_expect(REG_CLKSEL, 32'h0, "CLKSEL after pipe_rst_n");
        wait_clock_status(ST_CLK_A, "pipe clock after pipe_rst_n");
        recover("pipe_rst_n with CLKSEL 1");

        // Minimum length, alone and together, from random states
        for (int round = 0; round < 14; round++) begin
            int mask;
            int state;
            mask  = (round % 7) + 1;
            state = random_range(0, 3);
            what  = $sformatf("minimum-length%s from state %0d", reset_names(mask), state);
            identity_frame_setup(64, 3, 32, 0);
            clear_irq();
            fork
                begin
                    case (state)
                        0: wait_ns(random_range(0, 40));
                        1: begin
                            start_frame(accepted);
                        end
                        2: apb_write(TBL_LUT + random_range(0, 767) * 4, random32(), slverr);
                        default: apb_write(REG_HIST_CLEAR, 32'h1, slverr);
                    endcase
                end
                begin
                    wait_ns(random_range(5, 400));
                    pulse_resets(mask, RESET_MIN);
                end
            join
            // Table access in the first cycle after the release
            apb_write(TBL_LUT + 4 * 17, 32'h1234_5678, slverr);
            recover(what);
            write_ok(TBL_LUT + 4 * 17, 32'h00A5_5A00 + round);
            read_expect(TBL_LUT + 4 * 17, 32'h00A5_5A00 + round, {what, ", LUT read-back"});
            identity_frame({what, ", next frame"}, 64, 3, 32);
        end
    endtask

    // Reset assertion swept across a START handshake and a table access
    task automatic test_sweep();
        bit          accepted;
        bit          slverr;
        bit          aborted;
        logic [31:0] data;
        logic [4:0]  irq_status;
        string       what;
        real         offset;
        real         setup_before;
        real         lengths [0:1];
        int          outcomes [0:2][0:1][0:2];
        int          ended [0:2];
        int          cycles;
        logic [4:0]  expected_bit;
        string       transfer_names [0:1];
        int          point;

        traffic(0, 100);
        transfer_names[0] = "START";
        transfer_names[1] = "a table write";

        // The undisturbed length of each transfer, plus the return of its
        // acknowledge, sets the swept range
        identity_frame_setup(16, 2, 16, 0);
        clear_irq();
        wait_pclk(1);
        arm_frame();
        apb_access(1'b1, REG_START, 32'h1, data, slverr, aborted);
        lengths[0] = apb_done_time - apb_setup_time;
        wait_frame("undisturbed frame", frame_limit(32), irq_status);
        compare_output("undisturbed frame");
        clear_irq();
        wait_pclk(1);
        apb_access(1'b1, TBL_LUT, 32'h0, data, slverr, aborted);
        lengths[1] = apb_done_time - apb_setup_time;
        note($sformatf("START takes %0.1f ns and a table write %0.1f ns", lengths[0], lengths[1]));

        point = 0;
        for (int kind = 0; kind < 3; kind++)
            ended[kind] = 0;
        for (int which = 0; which < 3; which++)
            for (int transfer = 0; transfer < 2; transfer++)
                for (int kind = 0; kind < 3; kind++)
                    outcomes[which][transfer][kind] = 0;
        for (int which = 0; which < 3; which++) begin
            for (int transfer = 0; transfer < 2; transfer++) begin
                offset = 0.0;
                while (offset < lengths[transfer] + 4 * PCLK_PERIOD) begin
                    what = $sformatf("%s%s at %0.2f ns", transfer == 0 ? "START" : "table write", reset_names(1 << which), offset);
                    identity_frame_setup(16, 2, 16, 0);
                    clear_irq();
                    accepted = 1'b0;
                    aborted  = 1'b0;
                    wait_pclk(1);
                    setup_before = apb_setup_time;
                    fork
                        begin
                            if (transfer == 0) begin
                                arm_frame();
                                apb_access(1'b1, REG_START, 32'h1, data, slverr, aborted);
                                accepted = !slverr && !aborted;
                            end else begin
                                apb_access(1'b1, TBL_LUT + 4 * (point % 768), 32'h0F0F_0000 + point, data, slverr, aborted);
                            end
                        end
                        begin
                            wait (apb_setup_time != setup_before);
                            #(offset);
                            pulse_resets(1 << which, RESET_MIN);
                        end
                    join
                    wait_pclk(4);
                    outcomes[which][transfer][aborted ? 2 : (slverr ? 1 : 0)]++;
                    if (transfer == 0 && accepted && which != 2) begin
                        // Accepted, then reset: the frame ends done or aborted, never hangs
                        wait_frame(what, 5000.0, irq_status);
                        wait_pclk(20);
                        read_irq(irq_status);
                        if ((irq_status & (IRQ_DONE | IRQ_ABORT)) == 0)
                            fail($sformatf("%s: IRQ_STATUS 0x%02x, DONE or ABORT expected", what, irq_status));
                        if ((irq_status & (IRQ_DONE | IRQ_ABORT)) == (IRQ_DONE | IRQ_ABORT))
                            fail($sformatf("%s: IRQ_STATUS 0x%02x, DONE and ABORT for one frame", what, irq_status));
                    end
                    if (transfer == 0 && !accepted && !aborted && which != 2) begin
                        // Refused at once, timed out, or ended by the reset while waiting
                        cycles = apb_result_cycles;
                        read_irq(irq_status);
                        expected_bit = (cycles == 2) ? IRQ_REFUS : (cycles == 65) ? IRQ_TIME : IRQ_ABORT;
                        if ((irq_status & expected_bit) == 0)
                            fail($sformatf("%s: START ended with PSLVERR after %0d access cycles and IRQ_STATUS 0x%02x",
                                           what, cycles, irq_status));
                        ended[cycles == 2 ? 0 : (cycles == 65 ? 1 : 2)]++;
                    end
                    recover(what);
                    if (transfer == 1) begin
                        write_ok(TBL_LUT + 4 * (point % 768), 32'h5A5A_0000 + point);
                        read_expect(TBL_LUT + 4 * (point % 768), 32'h5A5A_0000 + point, {what, ", LUT read-back"});
                    end
                    if (point % 3 == 0 || which == 2)
                        identity_frame({what, ", next frame"}, 16, 2, 16);
                    offset = offset + 1.1;
                    point  = point + 1;
                    if (total_errors() > 20)
                        return;
                end
            end
        end
        note($sformatf("refused STARTs: %0d at once, %0d timed out, %0d ended by the reset", ended[0], ended[1], ended[2]));
        for (int which = 0; which < 3; which++)
            for (int transfer = 0; transfer < 2; transfer++)
                note($sformatf("%s across %s: %0d OKAY, %0d PSLVERR, %0d cut by the reset", reset_names(1 << which).substr(1, 10),
                               transfer_names[transfer], outcomes[which][transfer][0],
                               outcomes[which][transfer][1], outcomes[which][transfer][2]));

        frame_end_sweep();
    endtask

    // fclk_rst_n swept in half-nanosecond steps across the last output beats
    // of a frame. The frame ends with DONE or ABORT, never both, and the
    // next frame, of another shape, is written in full.
    task automatic frame_end_sweep();
        bit          slverr;
        bit          aborted;
        logic [31:0] data;
        logic [4:0]  irq_status;
        real         start_setup;
        real         last_beat;
        real         offset;
        real         setup_before;
        string       what;
        int          done_count;
        int          abort_count;

        traffic(0, 100);
        identity_frame_setup(32, 4, 16, 0);
        clear_irq();
        wait_pclk(1);
        arm_frame();
        apb_access(1'b1, REG_START, 32'h1, data, slverr, aborted);
        start_setup = apb_setup_time;
        wait_frame("frame end, undisturbed", frame_limit(128), irq_status);
        check_frame("frame end, undisturbed", irq_status, IRQ_DONE);
        compare_output("frame end, undisturbed");
        last_beat = u_memory.w_last_time - start_setup;
        clear_irq();
        note($sformatf("last output beat %0.2f ns after the START setup phase", last_beat));

        // Off the fclk grid by 0.13 ns, because the AXI model cannot tell a
        // reset asserted in an edge's own time step from one just before it
        done_count  = 0;
        abort_count = 0;
        offset = last_beat - 30.13;
        while (offset < last_beat + 4.0) begin
            what = $sformatf("fclk_rst_n %0.2f ns from the last output beat", offset - last_beat);
            identity_frame_setup(32, 4, 16, 0);
            clear_irq();
            wait_pclk(1);
            setup_before = apb_setup_time;
            fork
                begin
                    arm_frame();
                    apb_access(1'b1, REG_START, 32'h1, data, slverr, aborted);
                end
                begin
                    wait (apb_setup_time != setup_before);
                    #(offset);
                    pulse_resets(2, RESET_MIN);
                end
            join
            if (slverr)
                fail({what, ": START refused"});
            wait_frame(what, 5000.0, irq_status);
            wait_pclk(20);
            read_irq(irq_status);
            case (irq_status & (IRQ_DONE | IRQ_ABORT))
                IRQ_DONE: begin
                    done_count = done_count + 1;
                    compare_output(what);
                end
                IRQ_ABORT: abort_count = abort_count + 1;
                default:   fail($sformatf("%s: IRQ_STATUS 0x%02x, DONE or ABORT alone expected", what, irq_status));
            endcase
            recover(what);
            identity_frame({what, ", next frame"}, 24, 3, 8);
            offset = offset + 0.5;
            if (total_errors() > 20)
                return;
        end
        note($sformatf("fclk_rst_n across the frame end: %0d DONE, %0d ABORT", done_count, abort_count));
    endtask

    // Registers, interrupts, refusals, tables, timeouts
    task automatic test_apb();
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] saved;
        logic [4:0]  irq_status;
        logic [4:0]  status;
        bit          slverr;
        bit          accepted;
        logic [45:0] coef;
        int          ar_before;
        int          aw_before;

        traffic(0, 100);

        // Reset values
        for (int i = 0; i < 64; i++) begin
            logic [15:0] address;
            address = i * 4;
            if (address == REG_START || address == REG_STATUS || address == REG_HIST_CLEAR)
                continue;
            read_expect(address, register_reset(address), "reset value");
        end
        read_status(status);
        if (status !== ST_CLK_A)
            fail($sformatf("STATUS 0x%02x after reset, 0x%02x expected (idle on pll_a)", status, ST_CLK_A));

        // Unmapped reads return 0, unmapped and read-only writes are ignored
        read_expect(16'h04C, 32'h0, "unmapped");
        read_expect(16'h0B4, 32'h0, "unmapped");
        read_expect(16'h0FC, 32'h0, "unmapped");
        read_expect(16'h4000, 32'h0, "unmapped");
        read_expect(16'hFFFC, 32'h0, "unmapped");
        write_ok(16'h04C, 32'hFFFF_FFFF);
        write_ok(16'h8000, 32'hFFFF_FFFF);
        write_ok(REG_ID, 32'h0);
        write_ok(REG_STATUS, 32'hFFFF_FFFF);
        read_expect(REG_ID, ID_VALUE, "ID after a write");
        read_expect(16'h04C, 32'h0, "unmapped after a write");
        read_status(status);
        if (status !== ST_CLK_A)
            fail($sformatf("STATUS 0x%02x after a write to it", status));

        // Read and write with field masks; CLKSEL is left alone here
        for (int round = 0; round < 2; round++) begin
            for (int i = 1; i < 44; i++) begin
                logic [15:0] address;
                address = i * 4;
                if (register_mask(address) == 0 || address == REG_CLKSEL || address == REG_IRQ_ENABLE)
                    continue;
                value = round == 0 ? random32() : ~shadow[i];
                write_ok(address, value);
                read_expect(address, value & register_mask(address), "register read-back");
            end
        end
        for (int i = 1; i < 44; i++) begin
            logic [15:0] address;
            address = i * 4;
            if (register_mask(address) != 0 && address != REG_CLKSEL && address != REG_IRQ_ENABLE)
                write_ok(address, register_reset(address));
        end
        write_ok(REG_IRQ_ENABLE, 32'h15);
        read_expect(REG_IRQ_ENABLE, 32'h15, "IRQ_ENABLE");
        write_ok(REG_IRQ_ENABLE, 32'h0);

        // START refused for invalid parameters
        identity_frame_setup(64, 4, 32, 0);
        for (int kind = 0; kind < 12; kind++) begin
            logic [15:0] address;
            logic [31:0] bad;
            case (kind)
                0:  begin address = REG_OUT_SIZE; bad = (4 << 16) | 0;   end
                1:  begin address = REG_OUT_SIZE; bad = (4 << 16) | 60;  end
                2:  begin address = REG_OUT_SIZE; bad = (0 << 16) | 64;  end
                3:  begin address = REG_SRC_SIZE; bad = (4 << 16) | 0;   end
                4:  begin address = REG_SRC_SIZE; bad = (0 << 16) | 64;  end
                5:  begin address = REG_STRIPE;   bad = 0;               end
                6:  begin address = REG_STRIPE;   bad = 36;              end
                7:  begin address = REG_HSTEP;    bad = 32'h0FFF;        end
                8:  begin address = REG_VSTEP;    bad = 32'h0FFF;        end
                9:  begin address = REG_STRIPE;   bad = 264;             end
                10: begin address = REG_HSTEP;    bad = 32'h10001;       end
                default: begin address = REG_HSTEP; bad = 32'd130040;   end
            endcase
            saved = shadow[address >> 2];
            if (kind == 10) write_ok(REG_STRIPE, 256);
            if (kind == 11) write_ok(REG_STRIPE, 128);
            write_ok(address, bad);
            clear_irq();
            ar_before = u_memory.ar_count;
            aw_before = u_memory.aw_count;
            apb_write(REG_START, 32'h1, slverr);
            if (!slverr)
                fail($sformatf("START accepted with 0x%08x in 0x%04x (invalid parameters)", bad, address));
            else if (apb_result_cycles != 2)
                fail($sformatf("refused START took %0d access cycles, 2 expected", apb_result_cycles));
            read_irq(irq_status);
            if (irq_status !== IRQ_REFUS)
                fail($sformatf("refused START (0x%04x = 0x%08x): IRQ_STATUS 0x%02x, REFUSED alone expected", address, bad, irq_status));
            read_status(status);
            if ((status & ST_BUSY) != 0)
                fail("refused START left STATUS.BUSY set");
            wait_ns(300.0);
            if (u_memory.ar_count != ar_before || u_memory.aw_count != aw_before)
                fail($sformatf("AXI traffic after a refused START (0x%04x = 0x%08x)", address, bad));
            write_ok(address, saved);
            if (kind >= 10) write_ok(REG_STRIPE, 32);
        end

        // START with bit 0 clear and writes to HIST do nothing
        ar_before = u_memory.ar_count;
        write_ok(REG_START, 32'hFFFF_FFFE);
        write_ok(TBL_HIST + 4 * 9, 32'h0000_0055);
        wait_ns(200.0);
        read_status(status);
        if ((status & ST_BUSY) != 0 || u_memory.ar_count != ar_before)
            fail("START with bit 0 clear started a frame");

        // W1C and irq
        write_ok(REG_IRQ_ENABLE, 32'h0);
        read_irq(irq_status);
        if (irq_status !== IRQ_REFUS)
            fail($sformatf("IRQ_STATUS 0x%02x before the W1C test", irq_status));
        write_ok(REG_IRQ_STATUS, 32'h0);
        read_expect(REG_IRQ_STATUS, IRQ_REFUS, "IRQ_STATUS after writing 0");
        wait_pclk(3);
        if (irq !== 1'b0)
            fail("irq high with IRQ_ENABLE 0");
        write_ok(REG_IRQ_ENABLE, IRQ_DONE);
        wait_pclk(3);
        if (irq !== 1'b0)
            fail("irq high with REFUSED set and only DONE enabled");
        write_ok(REG_IRQ_ENABLE, IRQ_REFUS);
        wait_pclk(3);
        if (irq !== 1'b1)
            fail("irq low with REFUSED set and enabled");
        write_ok(REG_IRQ_STATUS, IRQ_DONE);
        read_expect(REG_IRQ_STATUS, IRQ_REFUS, "IRQ_STATUS after W1C of another bit");
        write_ok(REG_IRQ_STATUS, IRQ_REFUS);
        read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C");
        wait_pclk(3);
        if (irq !== 1'b0)
            fail("irq high after W1C");

        // Accepted at the edge of the stripe rule: floor(127 * 130039 / 65536) = 251
        write_ok(REG_STRIPE, 128);
        write_ok(REG_HSTEP, 32'd130039);
        write_ok(REG_IRQ_ENABLE, 32'h1F);
        clear_irq();
        start_frame(accepted);
        if (!accepted) begin
            fail("START refused at floor((STRIPE_WIDTH - 1) * HSTEP / 65536) = 251");
        end else begin
            wait_frame("boundary frame", 50000.0, irq_status);
            if (irq_status !== IRQ_DONE)
                fail($sformatf("boundary frame: IRQ_STATUS 0x%02x", irq_status));
            if (u_memory.w_beats != u_memory.plan_out_beats || u_memory.src_index != u_memory.plan_src_beats)
                fail("boundary frame: beats differ from the plan");
        end
        clear_irq();
        write_ok(REG_HSTEP, 32'h10000);

        // LUT and coefficient tables
        for (int t = 0; t < 3; t++)
            for (int k = 0; k < 12; k++) begin
                int index;
                index = (k * 23 + t * 7) % 256;
                value = random32();
                write_ok(TBL_LUT + t * 16'h400 + index * 4, value);
            end
        for (int t = 0; t < 3; t++)
            for (int index = 0; index < 256; index++)
                if (lut_known[t][index])
                    read_expect(TBL_LUT + t * 16'h400 + index * 4, lut_shadow[t][index], "LUT read-back");
        for (int table_index = 0; table_index < 2; table_index++) begin
            logic [15:0] base;
            logic [45:0] words [0:31];
            base = table_index == 0 ? TBL_HCOEF : TBL_VCOEF;
            for (int phase = 0; phase < 32; phase++) begin
                words[phase] = {random32(), random32()};
                write_ok(base + phase * 8, words[phase][31:0]);
                write_ok(base + phase * 8 + 4, {18'h0, words[phase][45:32]});
            end
            for (int phase = 0; phase < 32; phase++) begin
                read_expect(base + phase * 8, words[phase][31:0], "coefficient low word");
                read_expect(base + phase * 8 + 4, {18'h0, words[phase][45:32]}, "coefficient high word");
            end
            // The low word waits in staging for the next high-word write, of any phase
            write_ok(base + 3 * 8, 32'hCAFE_0003);
            read_expect(base + 3 * 8, words[3][31:0], "coefficient low word before its high word");
            write_ok(base + 5 * 8 + 4, 32'h0000_1555);
            read_expect(base + 5 * 8, 32'hCAFE_0003, "staged low word written with another phase's high word");
            read_expect(base + 5 * 8 + 4, 32'h0000_1555, "high word");
            read_expect(base + 3 * 8, words[3][31:0], "phase whose low word was staged");
        end

        // One staging register serves both tables
        write_ok(TBL_HCOEF + 6 * 8, 32'h0BAD_F00D);
        write_ok(TBL_VCOEF + 9 * 8 + 4, 32'h0000_2AAA);
        read_expect(TBL_VCOEF + 9 * 8, 32'h0BAD_F00D, "VCOEF low word staged by an HCOEF write");
        read_expect(TBL_VCOEF + 9 * 8 + 4, 32'h0000_2AAA, "VCOEF high word");

        // Table accesses and START during a frame end with PSLVERR and no
        // effect; the long read latency keeps the frame running through them
        traffic(400, 100);
        load_case("small");
        program_case("small", 1'b1);
        write_ok(TBL_VCOEF + 2 * 8, 32'h7654_3210);
        clear_irq();
        write_ok(REG_IRQ_ENABLE, 32'h1F);
        start_frame(accepted);
        if (!accepted)
            fail("small: START refused");
        apb_write(TBL_LUT + 4 * 40, 32'h0, slverr);
        if (!slverr) fail("LUT write during a frame ended OKAY");
        apb_read(TBL_LUT + 4 * 41, data, slverr);
        if (!slverr) fail("LUT read during a frame ended OKAY");
        apb_read(TBL_HIST + 4 * 7, data, slverr);
        if (!slverr) fail("histogram read during a frame ended OKAY");
        apb_write(REG_HIST_CLEAR, 32'h1, slverr);
        if (!slverr) fail("HIST_CLEAR during a frame ended OKAY");
        apb_write(TBL_HCOEF + 4, 32'h0, slverr);
        if (!slverr) fail("coefficient write during a frame ended OKAY");
        apb_write(TBL_HCOEF + 8, 32'h0, slverr);
        if (!slverr) fail("coefficient low-word write during a frame ended OKAY");
        apb_write(REG_START, 32'h1, slverr);
        if (!slverr) fail("START while busy ended OKAY");
        // Frame registers written now count from the next START only
        write_ok(REG_OUT_BASE, 32'h000C_0000);
        write_ok(REG_CTRL, 32'h0);
        write_ok(REG_GALPHA, 32'h11);
        write_ok(REG_HSTEP, 32'h18000);
        write_ok(16'h050, 32'h0);
        if (u_memory.w_beats >= u_memory.plan_out_beats)
            note("the small frame ended before the accesses; they were not made during it");
        // The failed writes have no effect; REFUSED comes from the busy START
        run_accepted("small with accesses during it", 1'b1, IRQ_REFUS);
        for (int i = 0; i < 8190; i += 2) begin
            if (apb_words[i] === 32'hFFFF_FFFF)
                break;
            if (apb_words[i][15:0] == TBL_LUT + 4 * 40)
                read_expect(TBL_LUT + 4 * 40, apb_words[i + 1], "LUT word after a refused write");
        end
        // The refused low-word write left the staging register as it was
        write_ok(TBL_VCOEF + 30 * 8 + 4, 32'h0000_0123);
        read_expect(TBL_VCOEF + 30 * 8, 32'h7654_3210, "staging register after a refused low-word write");

        // START timeout with pll_a stopped, then no later effect
        traffic(0, 100);
        pll_a_running = 1'b0;
        wait_ns(20.0);
        identity_frame_setup(32, 2, 32, 0);
        clear_irq();
        arm_frame();
        apb_write(REG_START, 32'h1, slverr);
        if (!slverr)
            fail("START with pipe_clk stopped ended OKAY");
        else if (apb_result_cycles != 65)
            fail($sformatf("START timeout after %0d access cycles, PREADY in the 65th expected", apb_result_cycles));
        read_irq(irq_status);
        if ((irq_status & IRQ_TIME) == 0 || (irq_status & IRQ_DONE) != 0)
            fail($sformatf("START timeout: IRQ_STATUS 0x%02x, TIMEOUT expected", irq_status));
        read_status(status);
        if ((status & ST_PIPE) == 0)
            fail($sformatf("START timeout: STATUS 0x%02x, PIPE_RESET (held) expected", status));
        clear_irq();
        apb_write(REG_START, 32'h1, slverr);
        if (!slverr)
            fail("START while the pipe is held ended OKAY");
        read_irq(irq_status);
        if ((irq_status & IRQ_REFUS) == 0)
            fail($sformatf("START while the pipe is held: IRQ_STATUS 0x%02x, REFUSED expected", irq_status));
        apb_read(TBL_LUT, data, slverr);
        if (!slverr)
            fail("table read while the pipe is held ended OKAY");
        clear_irq();
        while (u_memory.outstanding() != 0)
            wait_fclk(8);
        wait_ns(200.0);
        ar_before = u_memory.ar_count;
        aw_before = u_memory.aw_count;
        u_memory.plan_on = 1'b0;
        pll_a_running = 1'b1;
        wait_ns(2000.0);
        if (u_memory.ar_count != ar_before || u_memory.aw_count != aw_before || u_memory.w_beats != 0)
            fail("AXI traffic after pll_a resumed: the timed-out START had a later effect");
        read_irq(irq_status);
        if ((irq_status & (IRQ_DONE | IRQ_TIME)) != 0)
            fail($sformatf("after pll_a resumed: IRQ_STATUS 0x%02x", irq_status));
        recover("START timeout");

        // Table access timeout the same way
        pll_a_running = 1'b0;
        wait_ns(20.0);
        apb_read(TBL_LUT + 4, data, slverr);
        if (!slverr)
            fail("table read with pipe_clk stopped ended OKAY");
        else if (apb_result_cycles != 65)
            fail($sformatf("table timeout after %0d access cycles, PREADY in the 65th expected", apb_result_cycles));
        read_irq(irq_status);
        if ((irq_status & IRQ_TIME) == 0)
            fail($sformatf("table timeout: IRQ_STATUS 0x%02x, TIMEOUT expected", irq_status));
        pll_a_running = 1'b1;
        recover("table timeout");

        table_timeout_then_scan();

        rewrite_during_frame();

        // A correct frame and histogram afterwards
        write_ok(REG_HIST_CLEAR, 32'h1);
        run_case("small", 1'b1, 5'h0);
    endtask

    // Back-pressure, latency, interleaving and error responses
    task automatic test_axi();
        bit         accepted;
        logic [4:0] irq_status;

        u_memory.interleave = 1'b1;
        traffic(0, 40);
        run_case("small", 1'b1, 5'h0);
        traffic(150, 60);
        run_case("small", 1'b1, 5'h0);
        traffic(20, 75);
        u_memory.interleave = 1'b0;
        run_case("workload", 1'b0, 5'h0);
        u_memory.interleave = 1'b1;
        traffic(150, 85);
        run_case("workload", 1'b1, 5'h0);
        if (u_memory.interleaved == 0)
            fail("no source and destination beats were interleaved");
        note($sformatf("%0d read beats interleaved with an open burst of the other ID", u_memory.interleaved));

        // Both engines with bursts waiting at every ARREADY: the grants
        // alternate while both FIFOs have room (five bursts each here)
        traffic(400, 100);
        u_memory.ar_ready_pct = 0;
        load_case("small");
        program_case("small", 1'b1);
        clear_irq();
        start_frame(accepted);
        if (!accepted)
            fail("alternation: START refused");
        wait_ns(300.0);
        u_memory.ar_ready_every = 8;
        run_accepted("small with both engines waiting", 1'b1, 5'h0);
        if (u_memory.ar_count < 8)
            fail($sformatf("alternation: %0d read bursts, 8 expected at least", u_memory.ar_count));
        for (int i = 1; i < 8 && i < u_memory.ar_count; i++)
            if (u_memory.ar_id_log[i] == u_memory.ar_id_log[i - 1])
                fail($sformatf("alternation: read bursts %0d and %0d both have ARID %0d while both engines waited",
                               i - 1, i, u_memory.ar_id_log[i]));

        // Error responses mark AXI_ERROR and the frame still completes, with
        // the data of an erroring read used as returned
        traffic(0, 100);
        u_memory.read_error_at = 3;
        run_case("small", 1'b0, IRQ_AXI);
        traffic(40, 70);
        u_memory.write_error_at = 5;
        run_case("small", 1'b1, IRQ_AXI);
        traffic(0, 100);
        run_case("small", 1'b1, 5'h0);

        // An error response of an aborted frame is not recorded
        traffic(150, 100);
        u_memory.read_error_at = 0;
        load_case("small");
        program_case("small", 1'b1);
        clear_irq();
        start_frame(accepted);
        if (!accepted)
            fail("error then abort: START refused");
        while (u_memory.w_beats < 8)
            wait_fclk(4);
        pulse_resets(1, RESET_MIN);
        recover_keep_irq("error then abort", irq_status);
        if (irq_status !== IRQ_ABORT)
            fail($sformatf("error then abort: IRQ_STATUS 0x%02x, ABORT alone expected", irq_status));
        clear_irq();
        traffic(0, 100);
        run_case("small", 1'b1, 5'h0);
    endtask

    // DR-8: same-bin values at spacings of two, three and four cycles
    task automatic test_hist();
        logic [31:0] value;
        bit          accepted;
        traffic(0, 100);
        write_ok(REG_HIST_CLEAR, 32'h1);
        for (int i = 0; i < 256; i++)
            read_expect(TBL_HIST + i * 4, 32'h0, "histogram after HIST_CLEAR");
        run_case("hist2", 1'b1, 5'h0);
        write_ok(REG_HIST_CLEAR, 32'h1);
        for (int i = 0; i < 256; i += 17)
            read_expect(TBL_HIST + i * 4, 32'h0, "histogram after HIST_CLEAR");
        run_case("hist3", 1'b1, 5'h0);
        write_ok(REG_HIST_CLEAR, 32'h1);
        run_case("hist4", 1'b1, 5'h0);

        // A second frame adds to the counts
        load_case("hist4");
        program_case("hist4", 1'b0);
        for (int i = 0; i < 256; i++)
            hist_expect[i] = 2 * hist_expect[i];
        clear_irq();
        start_frame(accepted);
        if (!accepted)
            fail("hist4 again: START refused");
        run_accepted("hist4 added to the first", 1'b1, 5'h0);
    endtask

    task automatic test_stripes();
        traffic(150, 90);
        run_case("stripes", 1'b1, 5'h0);
        traffic(0, 80);
        run_case("edge", 1'b1, 5'h0);
        traffic(60, 95);
        run_case("crop", 1'b1, 5'h0);
        stripe_change_cost();
    endtask

    // Specification 3.8: with v = 1.0 a stripe change costs no output
    // cycle, so an unscaled frame passes its write port in as many cycles as
    // it has pixels. Read data returns 20 ns after each AR, every channel
    // always ready. Counted from the first write beat to the last, which
    // leaves out the first beat's eight pixels; fclk sampling adds up to
    // about one fclk cycle at each end, hence the three cycles allowed.
    task automatic stripe_change_cost();
        real cycles;
        real extra;
        traffic(20, 100);
        u_memory.b_delay_ps = 10000;
        predicted_frame_setup(256, 8, 256, 8, 8, 0, 5'h0, 8'hFF);
        predicted_frame("unscaled, 32 stripes of 8");
        cycles  = (u_memory.w_last_time - u_memory.w_first_time) / period_a;
        extra   = cycles - (expect_pixels - 8);
        $display("- unscaled, 32 stripes of 8: %0.1f cycles for %0d pixels after the first beat, %0.1f more (stated: 0)",
                 cycles, expect_pixels - 8, extra);
        if (extra > 3.0)
            fail($sformatf("unscaled, 32 stripes of 8: %0.1f cycles more than the pixels, where stripe changes cost none",
                           extra));
    endtask

    // Unscaled frames of random shape, colour settings, traffic and pipe
    // clock, predicted by the bench
    task automatic test_random();
        int         width;
        int         height;
        int         stripe;
        logic [4:0] ctrl;

        for (int t = 0; t < 3; t++)
            for (int index = 0; index < 256; index++)
                write_ok(TBL_LUT + t * 16'h400 + index * 4,
                         {16'(random_range(-600, 900)), 16'(index * 256 + random_range(0, 300))});

        for (int frame = 0; frame < 24; frame++) begin
            width  = random_range(1, 48) * 8;
            height = random_range(1, 12);
            stripe = random_range(1, 32) * 8;
            ctrl   = random32();
            if (frame % 3 == 0) begin
                for (int i = 0; i < 9; i++) begin
                    write_ok(REG_CSC1 + i * 4, (i % 4 == 0) ? random_range(700, 1300) : random_range(-400, 400));
                    write_ok(REG_CSC2 + i * 4, (i % 4 == 0) ? random_range(700, 1300) : random_range(-400, 400));
                end
                for (int i = 0; i < 3; i++) begin
                    write_ok(16'h074 + i * 4, random_range(-300, 300));
                    write_ok(16'h0A4 + i * 4, random_range(-300, 300));
                end
            end
            u_memory.interleave = random32() % 2;
            traffic(random_range(0, 200), random_range(30, 100));
            if (frame % 6 == 5) begin
                write_ok(REG_CLKSEL, shadow[REG_CLKSEL >> 2] ^ 32'h1);
                wait_clock_status(shadow[REG_CLKSEL >> 2] ? ST_CLK_B : ST_CLK_A, "random switch");
            end
            // Sources narrower, shorter, wider or taller than the output
            predicted_frame_setup(width, height,
                                  frame % 4 == 1 ? random_range(1, width) : (frame % 4 == 3 ? width + random_range(1, 40) : width),
                                  frame % 4 == 2 ? random_range(1, height) : (frame % 4 == 3 ? height + random_range(1, 4) : height),
                                  stripe, random_range(0, 2), ctrl, random32());
            predicted_frame($sformatf("random frame %0d (%0dx%0d, stripe %0d, CTRL 0x%02x)", frame, width, height, stripe, ctrl));
        end
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    initial begin
        errors        = 0;
        first_error   = "";
        pclk_resets   = 0;
        apb_done_time = -1.0;
        apb_setup_time = 0.0;
        pll_a_running = 1'b1;
        fclk_running  = 1'b1;
        pclk_running  = 1'b1;
        scan_running  = 1'b1;
        pipe_rst_n    = 1'b0;
        fclk_rst_n    = 1'b0;
        pclk_rst_n    = 1'b0;
        apb_psel      = 1'b0;
        apb_penable   = 1'b0;
        apb_pwrite    = 1'b0;
        apb_paddr     = 16'h0;
        apb_pwdata    = 32'h0;
        scan_en       = 1'b0;
        scan_mode     = 1'b0;
        scan_in       = 16'h0;
        expect_base   = 0;
        expect_count  = 0;
        expect_pixels = 0;
        expect_hist   = 1'b0;
        expect_irq    = 5'h0;
        plan_fetched  = 0;
        layout_kept   = 1'b0;
        for (int t = 0; t < 3; t++)
            for (int i = 0; i < 256; i++) begin
                lut_shadow[t][i] = 32'h0;
                lut_known[t][i]  = 1'b0;
            end
        shadow_reset(1'b0);

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("period_ns=%f", period_a))
            period_a = 1.0;
        seed = seed_phase(0) | 1;
        $display("test %s, pll_a period %0.4f ns, seed 0x%08x", test_name, period_a, seed);

        // Resets, longer than the minimum, released in a random order
        #(100.0);
        u_memory.seed = seed_phase(9) | 1;
        for (int i = 0; i < 3; i++) begin
            #(random_range(1, 30));
            case ((seed_phase(6) + i) % 3)
                0: pipe_rst_n = 1'b1;
                1: fclk_rst_n = 1'b1;
                default: pclk_rst_n = 1'b1;
            endcase
        end
        pipe_rst_n = 1'b1;
        fclk_rst_n = 1'b1;
        pclk_rst_n = 1'b1;
        wait_pclk(6);

        case (test_name)
            "workload":  test_workload();
            "upscale":   test_upscale();
            "uprate":    test_uprate();
            "downscale": test_downscale();
            "low":       test_low();
            "clkswitch": test_clkswitch();
            "resets":    test_resets();
            "sweep":     test_sweep();
            "apb":       test_apb();
            "axi":       test_axi();
            "hist":      test_hist();
            "stripes":   test_stripes();
            "random":    test_random();
            default:     fail({"unknown test ", test_name});
        endcase
        finish_run();
    end

    // Watchdog
    initial begin
        #(3000000.0);
        fail($sformatf("watchdog: test %s still running after 3 ms", test_name));
        finish_run();
    end

endmodule
