// ============================================================================
// resets_tb.v
// Reset testbench: domains, lengths and crossings
// ============================================================================

`timescale 1ns/10fs

module resets_tb;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    // Every clock edge falls on a whole picosecond and every reset edge half
    // a picosecond after one, so that a reset never meets a clock edge in
    // the same time step and each edge is plainly before or after it
    localparam real PLL_A_HALF  = 0.5;
    localparam real PLL_B_HIGH  = 0.833;
    localparam real PLL_B_LOW   = 0.834;
    localparam real FCLK_HALF   = 0.625;
    localparam real PCLK_HALF   = 5.0;
    localparam real PLL_A_CYCLE = 1.0;
    localparam real FCLK_CYCLE  = 1.25;
    localparam real PCLK_CYCLE  = 10.0;
    localparam real HOLD        = 0.1;
    localparam real RESET_MIN   = 40.0;

    localparam      MEM_WORDS    = 65536;
    localparam      EXPECT_WORDS = 4096;
    localparam      QUEUE        = 128;
    localparam      ERROR_LIMIT  = 20;

    localparam [31:0] SRC_REGION = 32'h0000_0000;
    localparam [31:0] DST_REGION = 32'h0001_0000;
    localparam [31:0] OUT_REGION = 32'h0002_0000;
    localparam [31:0] POISON     = 32'hDEAD_0000;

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
    localparam [15:0] REG_HIST_CLEAR = 16'h0B0;
    localparam [15:0] TBL_LUT        = 16'h2000;

    localparam [31:0] ID_VALUE  = 32'h4450_5501;
    localparam [4:0]  IRQ_DONE  = 5'h01;
    localparam [4:0]  IRQ_ABORT = 5'h02;
    localparam [4:0]  IRQ_TIME  = 5'h08;
    localparam [4:0]  IRQ_REFUS = 5'h10;
    localparam [4:0]  ST_BUSY   = 5'h01;
    localparam [4:0]  ST_PIPE   = 5'h02;
    localparam [4:0]  ST_FCLK   = 5'h04;
    localparam [4:0]  ST_CLK_A  = 5'h08;
    localparam [4:0]  ST_CLK_B  = 5'h10;

    // Reset masks
    localparam PIPE = 1;
    localparam FAB  = 2;
    localparam APB  = 4;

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
    wire [1:0]   axi_rresp;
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
    wire [1:0]   axi_bresp;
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

    assign axi_rresp = 2'b00;
    assign axi_bresp = 2'b00;

    // ------------------------------------------------------------------------
    // Design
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

    // ------------------------------------------------------------------------
    // Seed and random numbers
    // ------------------------------------------------------------------------

    function automatic [31:0] plus_seed(input integer lane);
        reg [31:0] value;
        begin
            value = 1;
            if (!$value$plusargs("seed=%d", value))
                value = 1;
            value = value * 32'h9E37_79B9 + lane * 32'h85EB_CA6B;
            value = value ^ (value >> 15);
            value = value * 32'h2C1B_3C6D;
            plus_seed = value ^ (value >> 12);
        end
    endfunction

    reg [31:0] rng;

    function automatic [31:0] random32(input integer unused);
        begin
            rng = rng ^ (rng << 13);
            rng = rng ^ (rng >> 17);
            rng = rng ^ (rng << 5);
            random32 = rng;
        end
    endfunction

    function automatic integer pick(input integer low, input integer high);
        begin
            pick = low + (random32(0) % (high - low + 1));
        end
    endfunction

    function automatic bit chance(input integer percent);
        begin
            chance = (random32(0) % 100) < percent;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Phases in whole picoseconds from the seed; pclk, fclk and pll_a repeat
    // together every 10 ns, so the sweeps see one fixed phase pattern
    real phase_a;
    real phase_f;
    real phase_p;

    initial begin
        pll_a   = 1'b0;
        phase_a = 0.001 * (plus_seed(1) % 1000) + 0.001;
        #(phase_a);
        forever begin
            pll_a = 1'b1;
            #(PLL_A_HALF);
            pll_a = 1'b0;
            #(PLL_A_HALF);
        end
    end

    initial begin
        pll_b = 1'b0;
        #(0.001 * (plus_seed(2) % 1667) + 0.001);
        forever begin
            pll_b = 1'b1;
            #(PLL_B_HIGH);
            pll_b = 1'b0;
            #(PLL_B_LOW);
        end
    end

    initial begin
        fclk    = 1'b0;
        phase_f = 0.001 * (plus_seed(3) % 1250) + 0.001;
        #(phase_f);
        forever begin
            fclk = 1'b1;
            #(FCLK_HALF);
            fclk = 1'b0;
            #(FCLK_HALF);
        end
    end

    initial begin
        pclk    = 1'b0;
        phase_p = 0.001 * (plus_seed(4) % 10000) + 0.001;
        #(phase_p);
        forever begin
            pclk = 1'b1;
            #(PCLK_HALF);
            pclk = 1'b0;
            #(PCLK_HALF);
        end
    end

    initial scan_clk = 1'b0;

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    integer errors;
    string  section;

    task automatic fail(input string text);
        begin
            errors = errors + 1;
            if (errors <= ERROR_LIMIT)
                $display("ERROR at %0.3f ns [%0s]: %0s", $realtime, section, text);
            if (errors == ERROR_LIMIT) begin
                $display("RESETS FAIL: stopped after %0d errors", errors);
                $finish;
            end
        end
    endtask

    task automatic note(input string text);
        begin
            $display("note at %0.3f ns [%0s]: %0s", $realtime, section, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset drive
    // ------------------------------------------------------------------------

    integer pclk_reset_count;
    integer pclk_edges;
    integer pclk_after_release;
    bit     pclk_prev_reset;
    bit     pclk_armed;
    integer release_edge;
    real    pipe_release_time;
    real    fclk_release_time;
    real    assert_time;
    integer assertions [1:7];

    task automatic to_grid;
        real now_ps;
        real target;
        begin
            now_ps = $realtime * 1000.0;
            target = $floor(now_ps + 0.001) + 0.5;
            if (target - now_ps > 0.001)
                #((target - now_ps) / 1000.0);
        end
    endtask

    task automatic assert_resets(input integer mask);
        begin
            to_grid;
            assert_time = $realtime;
            assertions[mask] = assertions[mask] + 1;
            if (mask & PIPE)
                pipe_rst_n = 1'b0;
            if (mask & FAB)
                fclk_rst_n = 1'b0;
            if (mask & APB) begin
                pclk_rst_n = 1'b0;
                pclk_reset_count = pclk_reset_count + 1;
                shadow_reset;
            end
        end
    endtask

    task automatic release_resets(input integer mask);
        begin
            to_grid;
            release_edge = pclk_edges + 1;
            if (mask & PIPE) begin
                pipe_rst_n        = 1'b1;
                pipe_release_time = $realtime;
            end
            if (mask & FAB) begin
                fclk_rst_n        = 1'b1;
                fclk_release_time = $realtime;
            end
            if (mask & APB)
                pclk_rst_n = 1'b1;
        end
    endtask

    // Guard for the grid above: a reset edge in a clock edge's time step
    // would make the edge-exact checks race
    always @(pipe_rst_n or fclk_rst_n or pclk_rst_n) begin
        if ($realtime > 0.0 && ($realtime * 1000.0 - $floor($realtime * 1000.0 + 0.001) < 0.25
                                || $realtime * 1000.0 - $floor($realtime * 1000.0 + 0.001) > 0.75))
            fail("a reset port changed on the clock grid");
    end

    task automatic pulse(input integer mask, input real length);
        begin
            assert_resets(mask);
            #(length);
            release_resets(mask);
        end
    endtask

    function automatic string names(input integer mask);
        string text;
        begin
            text = "";
            if (mask & PIPE)
                text = {text, " pipe_rst_n"};
            if (mask & FAB)
                text = {text, " fclk_rst_n"};
            if (mask & APB)
                text = {text, " pclk_rst_n"};
            names = text.substr(1, text.len() - 1);
        end
    endfunction

    // ------------------------------------------------------------------------
    // pclk domain reset and PREADY
    // ------------------------------------------------------------------------

    // A domain's flops see their reset at every edge while the port is low
    // and at the first two edges after its release. A flop output sampled
    // at an edge shows what the previous edge made of it.
    always @(posedge pclk) begin
        pclk_edges = pclk_edges + 1;
        if (pclk_armed && pclk_prev_reset && apb_pready !== 1'b0)
            fail("PREADY high while the register file is in reset");
        if (!pclk_rst_n) begin
            pclk_after_release = 0;
            pclk_prev_reset    = 1'b1;
            pclk_armed         = 1'b1;
        end else begin
            pclk_after_release = pclk_after_release + 1;
            pclk_prev_reset = (pclk_after_release <= 2);
        end
    end

    // ------------------------------------------------------------------------
    // AXI slave
    // ------------------------------------------------------------------------

    reg [31:0]  mem [0:MEM_WORDS-1];
    bit         steady;

    integer     latency_min;
    integer     latency_max;
    integer     ar_pct;
    integer     r_pct;
    integer     aw_pct;
    integer     w_pct;
    integer     b_pct;
    integer     b_delay_max;

    reg [31:0]  rq_addr [0:2*QUEUE-1];
    reg [3:0]   rq_len  [0:2*QUEUE-1];
    reg [2:0]   rq_size [0:2*QUEUE-1];
    real        rq_time [0:2*QUEUE-1];
    integer     rq_head [0:1];
    integer     rq_tail [0:1];
    integer     rq_beat [0:1];
    reg [31:0]  awq_addr [0:QUEUE-1];
    reg [255:0] wq_data  [0:QUEUE-1];
    reg [31:0]  wq_strb  [0:QUEUE-1];
    real        bq_time  [0:QUEUE-1];
    integer     aw_head;
    integer     aw_tail;
    integer     w_head;
    integer     w_tail;
    integer     b_head;
    integer     b_tail;

    integer     ar_total;
    integer     src_beats;
    integer     dst_beats;
    integer     aw_total;
    integer     w_total;
    integer     b_total;
    integer     slave_resets;
    integer     r_current;
    bit         block_requests;
    integer     blocked_requests;
    bit         ar_seen;
    bit         aw_seen;

    // fclk domain reset, as for pclk
    integer     fclk_edges;
    integer     fclk_after_release;
    bit         fclk_prev_reset;
    bit         fclk_armed;

    // Frame under test: surfaces and the expected output
    reg [31:0]  frame_src_base;
    reg [31:0]  frame_src_stride;
    reg [31:0]  frame_dst_base;
    reg [31:0]  frame_dst_stride;
    reg [31:0]  frame_out_base;
    reg [31:0]  frame_out_pitch;
    integer     frame_width;
    integer     frame_height;
    integer     frame_stripe;
    integer     frame_out_words;
    bit         frame_hist;
    reg [31:0]  expect_word  [0:EXPECT_WORDS-1];
    bit         expect_pixel [0:EXPECT_WORDS-1];

    function automatic integer reads_open(input integer unused);
        begin
            reads_open = (rq_tail[0] - rq_head[0]) + (rq_tail[1] - rq_head[1]);
        end
    endfunction

    function automatic integer writes_open(input integer unused);
        begin
            writes_open = (aw_tail - aw_head) + (w_tail - w_head) + (b_tail - b_head);
        end
    endfunction

    task automatic slave_clear;
        begin
            rq_head[0]  = 0;
            rq_tail[0]  = 0;
            rq_beat[0]  = 0;
            rq_head[1]  = 0;
            rq_tail[1]  = 0;
            rq_beat[1]  = 0;
            aw_head     = 0;
            aw_tail     = 0;
            w_head      = 0;
            w_tail      = 0;
            b_head      = 0;
            b_tail      = 0;
            axi_arready = 1'b0;
            axi_rvalid  = 1'b0;
            axi_rlast   = 1'b0;
            axi_rid     = 4'h0;
            axi_rdata   = 256'h0;
            axi_awready = 1'b0;
            axi_wready  = 1'b0;
            axi_bvalid  = 1'b0;
            r_current   = -1;
            ar_seen     = 1'b0;
            aw_seen     = 1'b0;
        end
    endtask

    // The fabric resets its side of the ports with fclk_rst_n, so nothing is
    // outstanding across it
    always @(negedge fclk_rst_n) begin
        slave_resets = slave_resets + 1;
        slave_clear;
    end

    task automatic check_read_address(input [31:0] address, input [7:0] length, input [2:0] size,
                                      input [1:0] burst, input [3:0] id);
        reg [31:0] last;
        begin
            last = address + ((length + 1) << size) - 1;
            if (id > 1)
                fail($sformatf("AR with ARID %0d", id));
            else if (size != (id == 0 ? 3'd5 : 3'd4))
                fail($sformatf("AR of ID %0d with ARSIZE %0d", id, size));
            if (burst != 2'b01 || length > 15)
                fail($sformatf("AR at 0x%08x: ARBURST %0d, ARLEN %0d", address, burst, length));
            if (address[31:12] != last[31:12])
                fail($sformatf("AR at 0x%08x with %0d beats crosses a 4 KB boundary", address, length + 1));
            if (id == 0 && (address < frame_src_base || last >= frame_src_base + frame_src_stride * frame_height))
                fail($sformatf("source AR at 0x%08x outside the frame's source surface", address));
            if (id == 1 && (address < frame_dst_base || last >= frame_dst_base + frame_dst_stride * frame_height))
                fail($sformatf("destination AR at 0x%08x outside the frame's destination surface", address));
        end
    endtask

    // Every write, in a frame that completes or one that is aborted, must
    // carry the output beat of its own address
    task automatic perform_write(input [31:0] address, input [255:0] data, input [31:0] strobe);
        integer offset;
        integer index;
        begin
            offset = (address - frame_out_base) >> 2;
            if (strobe !== 32'hFFFF_FFFF)
                fail($sformatf("write to 0x%08x with WSTRB 0x%08x", address, strobe));
            if (address < frame_out_base || offset + 8 > frame_out_words) begin
                fail($sformatf("write to 0x%08x outside the frame's output surface", address));
            end else begin
                for (index = 0; index < 8; index = index + 1) begin
                    if (!expect_pixel[offset + index])
                        fail($sformatf("write to 0x%08x covers a word outside the picture", address));
                    else if (data[32*index +: 32] !== expect_word[offset + index])
                        fail($sformatf("write to 0x%08x word %0d: 0x%08x, expected 0x%08x", address, index,
                                       data[32*index +: 32], expect_word[offset + index]));
                end
            end
            if (address[31:18] == 0)
                for (index = 0; index < 8; index = index + 1)
                    if (strobe[4*index +: 4] == 4'hF)
                        mem[address[17:2] + index] = data[32*index +: 32];
        end
    endtask

    always @(posedge fclk) begin : slave
        reg         arvalid;
        reg [31:0]  araddr;
        reg [7:0]   arlen;
        reg [2:0]   arsize;
        reg [1:0]   arburst;
        reg [3:0]   arid;
        reg         rready;
        reg         awvalid;
        reg [31:0]  awaddr;
        reg         wvalid;
        reg [255:0] wdata;
        reg [31:0]  wstrb;
        reg         bready;
        reg         next_arready;
        reg         next_awready;
        reg         next_wready;
        reg         next_rvalid;
        reg         next_rlast;
        reg [3:0]   next_rid;
        reg [255:0] next_rdata;
        reg         next_bvalid;
        reg [31:0]  beat_address;
        integer     resets_before;
        integer     slot;
        integer     id;
        integer     word;
        bit         ready0;
        bit         ready1;

        arvalid = axi_arvalid;
        araddr  = axi_araddr;
        arlen   = axi_arlen;
        arsize  = axi_arsize;
        arburst = axi_arburst;
        arid    = axi_arid;
        rready  = axi_rready;
        awvalid = axi_awvalid;
        awaddr  = axi_awaddr;
        wvalid  = axi_wvalid;
        wdata   = axi_wdata;
        wstrb   = axi_wstrb;
        bready  = axi_bready;

        // Outputs in and out of reset
        fclk_edges = fclk_edges + 1;
        if (fclk_armed) begin
            if (fclk_prev_reset) begin
                if (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0 || rready !== 1'b0 || bready !== 1'b0)
                    fail($sformatf("AXI outputs while the fclk domain is in reset: ARVALID %b AWVALID %b WVALID %b RREADY %b BREADY %b",
                                   arvalid, awvalid, wvalid, rready, bready));
            end else if (rready !== 1'b1 || bready !== 1'b1) begin
                fail($sformatf("RREADY %b, BREADY %b outside reset", rready, bready));
            end
        end
        if (!fclk_rst_n) begin
            fclk_after_release = 0;
            fclk_prev_reset    = 1'b1;
            fclk_armed         = 1'b1;
        end else begin
            fclk_after_release = fclk_after_release + 1;
            fclk_prev_reset    = (fclk_after_release <= 2);
        end

        if (fclk_rst_n) begin
            resets_before = slave_resets;

            // Requests presented after the bench closed the ports
            if (block_requests && arvalid === 1'b1 && !ar_seen) begin
                blocked_requests = blocked_requests + 1;
                fail($sformatf("new AR to 0x%08x after the aborting reset", araddr));
            end
            if (block_requests && awvalid === 1'b1 && !aw_seen) begin
                blocked_requests = blocked_requests + 1;
                fail($sformatf("new AW to 0x%08x after the aborting reset", awaddr));
            end
            ar_seen = (arvalid === 1'b1) && !axi_arready;
            aw_seen = (awvalid === 1'b1) && !axi_awready;

            // Handshakes at this edge
            if (arvalid === 1'b1 && axi_arready) begin
                check_read_address(araddr, arlen, arsize, arburst, arid);
                id   = arid[0];
                slot = id * QUEUE + (rq_tail[id] % QUEUE);
                rq_addr[slot] = araddr;
                rq_len[slot]  = arlen[3:0];
                rq_size[slot] = arsize;
                rq_time[slot] = $realtime + pick(latency_min, latency_max);
                rq_tail[id]   = rq_tail[id] + 1;
                ar_total      = ar_total + 1;
            end
            if (axi_rvalid && rready === 1'b1) begin
                id = r_current;
                if (id == 0)
                    src_beats = src_beats + 1;
                else
                    dst_beats = dst_beats + 1;
                rq_beat[id] = rq_beat[id] + 1;
                if (axi_rlast) begin
                    rq_head[id] = rq_head[id] + 1;
                    rq_beat[id] = 0;
                end
            end
            if (awvalid === 1'b1 && axi_awready) begin
                if (axi_awlen !== 8'd0 || axi_awsize !== 3'd5 || axi_awburst !== 2'b01 || axi_awid !== 4'd0
                        || awaddr[4:0] !== 5'd0)
                    fail($sformatf("AW at 0x%08x: AWLEN %0d AWSIZE %0d AWBURST %0d AWID %0d", awaddr,
                                   axi_awlen, axi_awsize, axi_awburst, axi_awid));
                awq_addr[aw_tail % QUEUE] = awaddr;
                aw_tail  = aw_tail + 1;
                aw_total = aw_total + 1;
            end
            if (wvalid === 1'b1 && axi_wready) begin
                if (axi_wlast !== 1'b1)
                    fail("W beat without WLAST");
                wq_data[w_tail % QUEUE] = wdata;
                wq_strb[w_tail % QUEUE] = wstrb;
                w_tail  = w_tail + 1;
                w_total = w_total + 1;
            end
            if (axi_bvalid && bready === 1'b1) begin
                b_head  = b_head + 1;
                b_total = b_total + 1;
            end
            while (aw_head < aw_tail && w_head < w_tail) begin
                perform_write(awq_addr[aw_head % QUEUE], wq_data[w_head % QUEUE], wq_strb[w_head % QUEUE]);
                bq_time[b_tail % QUEUE] = $realtime + pick(0, b_delay_max);
                aw_head = aw_head + 1;
                w_head  = w_head + 1;
                b_tail  = b_tail + 1;
            end

            // Next outputs
            next_arready = chance(ar_pct);
            next_awready = chance(aw_pct);
            next_wready  = chance(w_pct);
            next_rvalid  = axi_rvalid && !(rready === 1'b1);
            next_rlast   = axi_rlast;
            next_rid     = axi_rid;
            next_rdata   = axi_rdata;
            if (!next_rvalid) begin
                ready0 = rq_head[0] < rq_tail[0] && rq_time[rq_head[0] % QUEUE] <= $realtime;
                ready1 = rq_head[1] < rq_tail[1] && rq_time[QUEUE + rq_head[1] % QUEUE] <= $realtime;
                id = -1;
                if (ready0 && ready1)
                    id = steady ? 0 : random32(0) & 1;
                else if (ready0)
                    id = 0;
                else if (ready1)
                    id = 1;
                if (id >= 0 && chance(r_pct)) begin
                    slot = id * QUEUE + rq_head[id] % QUEUE;
                    beat_address = rq_addr[slot] + (rq_beat[id] << rq_size[slot]);
                    word = beat_address[17:5] * 8;
                    for (integer i = 0; i < 8; i = i + 1)
                        next_rdata[32*i +: 32] = mem[word + i];
                    next_rvalid = 1'b1;
                    next_rlast  = (rq_beat[id] == rq_len[slot]);
                    next_rid    = id;
                    r_current   = id;
                end
            end
            next_bvalid = axi_bvalid && !(bready === 1'b1);
            if (!next_bvalid && b_head < b_tail && bq_time[b_head % QUEUE] <= $realtime)
                next_bvalid = chance(b_pct);

            #(HOLD);
            if (fclk_rst_n && slave_resets == resets_before) begin
                axi_arready = next_arready;
                axi_awready = next_awready;
                axi_wready  = next_wready;
                axi_rvalid  = next_rvalid;
                axi_rlast   = next_rlast;
                axi_rid     = next_rid;
                axi_rdata   = next_rdata;
                axi_bvalid  = next_bvalid;
            end
        end
    end

    task automatic traffic(input integer latency_low, input integer latency_high, input integer percent);
        begin
            latency_min = latency_low;
            latency_max = latency_high;
            ar_pct      = percent;
            r_pct       = percent;
            aw_pct      = percent;
            w_pct       = percent;
            b_pct       = percent;
            b_delay_max = (percent < 100) ? 40 : 0;
        end
    endtask

    task automatic random_traffic;
        integer latency;
        begin
            latency = pick(10, 150);
            traffic(latency, latency + pick(0, 60), pick(40, 100));
        end
    endtask

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------

    reg [31:0] apb_data;
    bit        apb_error;
    bit        apb_cut;
    integer    apb_cycles;
    integer    apb_setup_edge;
    integer    apb_end_edge;
    real       apb_end_time;

    // One transfer. With setup_now the setup phase is driven at once, so
    // that a caller can place it at a chosen edge. A transfer met by a new
    // pclk_rst_n assertion gets no answer and is reported as cut.
    task automatic apb(input bit write, input [15:0] address, input [31:0] data, input bit setup_now);
        integer    resets_before;
        reg        ready;
        reg        error;
        reg [31:0] read;
        begin
            if (!setup_now && $realtime != apb_end_time) begin
                @(posedge pclk);
                #(HOLD);
            end
            resets_before = pclk_reset_count;
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite  = write;
            apb_paddr   = address;
            apb_pwdata  = data;
            apb_cut     = 1'b0;
            @(posedge pclk);
            #(HOLD);
            apb_setup_edge = pclk_edges;
            apb_penable = 1'b1;
            apb_cycles  = 0;
            forever begin
                ready = apb_pready;
                error = apb_pslverr;
                read  = apb_prdata;
                @(posedge pclk);
                #(HOLD);
                apb_cycles = apb_cycles + 1;
                if (pclk_reset_count != resets_before) begin
                    apb_cut = 1'b1;
                    break;
                end
                if (ready === 1'b1)
                    break;
                if (apb_cycles > 300) begin
                    fail($sformatf("APB %0s of 0x%04x: no PREADY in 300 cycles", write ? "write" : "read", address));
                    break;
                end
            end
            apb_end_edge = pclk_edges;
            apb_psel     = 1'b0;
            apb_penable  = 1'b0;
            apb_pwrite   = 1'b0;
            apb_end_time = $realtime;
            apb_data     = read;
            apb_error    = apb_cut ? 1'b0 : error;
            if (!apb_cut && !apb_error && write)
                shadow_write(address, data);
        end
    endtask

    task automatic write_ok(input [15:0] address, input [31:0] data);
        begin
            apb(1'b1, address, data, 1'b0);
            if (apb_error || apb_cut)
                fail($sformatf("write of 0x%08x to 0x%04x: %0s", data, address, apb_cut ? "cut" : "PSLVERR"));
        end
    endtask

    task automatic read_ok(input [15:0] address, output [31:0] data);
        begin
            apb(1'b0, address, 32'h0, 1'b0);
            if (apb_error || apb_cut)
                fail($sformatf("read of 0x%04x: %0s", address, apb_cut ? "cut" : "PSLVERR"));
            data = apb_data;
        end
    endtask

    task automatic read_expect(input [15:0] address, input [31:0] value, input string what);
        reg [31:0] data;
        begin
            read_ok(address, data);
            if (data !== value)
                fail($sformatf("%0s: 0x%04x reads 0x%08x, expected 0x%08x", what, address, data, value));
        end
    endtask

    task automatic read_status(output [4:0] value);
        reg [31:0] data;
        begin
            read_ok(REG_STATUS, data);
            value = data[4:0];
        end
    endtask

    task automatic read_irq(output [4:0] value);
        reg [31:0] data;
        begin
            read_ok(REG_IRQ_STATUS, data);
            value = data[4:0];
        end
    endtask

    task automatic wait_pclk(input integer cycles);
        begin
            repeat (cycles) @(posedge pclk);
            #(HOLD);
        end
    endtask

    // ------------------------------------------------------------------------
    // Register shadow
    // ------------------------------------------------------------------------

    // Frame registers as last written, so that a frame writes only what
    // changed; CLKSEL as the bench expects it
    reg [31:0] shadow [0:31];
    reg        clksel_shadow;

    // A CLKSEL write has no effect while the pipe reset holds it; the tests
    // that write it then clear this flag
    bit        clksel_write_takes;

    task automatic shadow_reset;
        integer i;
        begin
            for (i = 0; i < 32; i = i + 1)
                shadow[i] = 32'h0;
            shadow[REG_GALPHA >> 2] = 32'hFF;
            shadow[REG_HSTEP >> 2]  = 32'h10000;
            shadow[REG_VSTEP >> 2]  = 32'h10000;
            shadow[REG_STRIPE >> 2] = 32'd256;
        end
    endtask

    task automatic shadow_write(input [15:0] address, input [31:0] data);
        begin
            if (address >= REG_CTRL && address <= REG_STRIPE && address != REG_START && address != REG_STATUS
                    && address != REG_IRQ_STATUS && address != REG_CLKSEL)
                shadow[address >> 2] = data;
            if (address == REG_CLKSEL && clksel_write_takes)
                clksel_shadow = data[0];
        end
    endtask

    task automatic write_frame_register(input [15:0] address, input [31:0] value);
        begin
            if (shadow[address >> 2] !== value)
                write_ok(address, value);
        end
    endtask

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    // The reference for an unscaled pass with identity matrices, no LUT and
    // no dither, blended with the source alpha at GALPHA 0xFF
    function automatic [31:0] blend_pixel(input [31:0] source, input [31:0] destination);
        integer a8;
        integer s;
        integer d;
        integer c;
        integer out;
        integer k;
        reg [31:0] result;
        begin
            a8 = 85 * source[31:30];
            result = {destination[31:30], 30'd0};
            for (k = 0; k < 3; k = k + 1) begin
                s = 4 * source[10*k +: 10];
                d = 4 * destination[10*k +: 10];
                c = d + ((a8 * (s - d) + 128) >>> 8);
                out = (c + 2) >>> 2;
                if (out > 1023)
                    out = 1023;
                result[10*k +: 10] = out;
            end
            blend_pixel = result;
        end
    endfunction

    // Chooses the surfaces, fills source and destination with fresh pixels,
    // poisons the output and computes every expected word. The sweeps keep
    // one layout and a fixed read order, so that every frame runs alike.
    task automatic prepare_frame(input integer width, input integer height, input integer stripe);
        integer x;
        integer y;
        integer index;
        integer offset;
        reg [31:0] source;
        reg [31:0] destination;
        begin
            frame_width      = width;
            frame_height     = height;
            frame_stripe     = stripe;
            frame_hist       = steady ? 1'b0 : chance(50);
            frame_src_stride = ((width * 4 + 31) / 32 + (steady ? 0 : pick(0, 1))) * 32;
            frame_dst_stride = ((width * 4 + 15) / 16 + (steady ? 0 : pick(0, 2))) * 16;
            frame_out_pitch  = (width / 8 + (steady ? 0 : pick(0, 1))) * 256;
            frame_src_base   = SRC_REGION + (steady ? 0 : pick(0, 7) * 32'h1000 + pick(0, 15) * 32);
            frame_dst_base   = DST_REGION + (steady ? 0 : pick(0, 7) * 32'h1000 + pick(0, 15) * 16);
            frame_out_base   = OUT_REGION + (steady ? 0 : pick(0, 3) * 32'h2000 + pick(0, 3) * 256);
            frame_out_words  = ((height + 7) / 8) * frame_out_pitch / 4;
            if (frame_out_words > EXPECT_WORDS)
                fail("frame too large for the bench");
            for (index = 0; index < frame_out_words; index = index + 1) begin
                expect_word[index]  = POISON | index;
                expect_pixel[index] = 1'b0;
                mem[(frame_out_base >> 2) + index] = POISON | index;
            end
            for (y = 0; y < height; y = y + 1) begin
                for (x = 0; x < width; x = x + 1) begin
                    source      = random32(0);
                    destination = random32(0);
                    mem[(frame_src_base + y * frame_src_stride + 4 * x) >> 2] = source;
                    mem[(frame_dst_base + y * frame_dst_stride + 4 * x) >> 2] = destination;
                    offset = ((y / 8) * frame_out_pitch + (x / 8) * 256 + (y % 8) * 32 + 4 * (x % 8)) >> 2;
                    expect_word[offset]  = blend_pixel(source, destination);
                    expect_pixel[offset] = 1'b1;
                end
            end
        end
    endtask

    task automatic program_frame;
        begin
            write_frame_register(REG_CTRL, frame_hist ? 32'h09 : 32'h01);
            write_frame_register(REG_GALPHA, 32'hFF);
            write_frame_register(REG_SRC_BASE, frame_src_base);
            write_frame_register(REG_SRC_STRIDE, frame_src_stride);
            write_frame_register(REG_SRC_SIZE, (frame_height << 16) | frame_width);
            write_frame_register(REG_DST_BASE, frame_dst_base);
            write_frame_register(REG_DST_STRIDE, frame_dst_stride);
            write_frame_register(REG_OUT_BASE, frame_out_base);
            write_frame_register(REG_OUT_PITCH, frame_out_pitch);
            write_frame_register(REG_OUT_SIZE, (frame_height << 16) | frame_width);
            write_frame_register(REG_HSTEP, 32'h10000);
            write_frame_register(REG_VSTEP, 32'h10000);
            write_frame_register(REG_STRIPE, frame_stripe);
            write_frame_register(REG_IRQ_ENABLE, 32'h1F);
        end
    endtask

    task automatic clear_counters;
        begin
            ar_total  = 0;
            src_beats = 0;
            dst_beats = 0;
            aw_total  = 0;
            w_total   = 0;
            b_total   = 0;
        end
    endtask

    // Wait for an interrupt that ends a frame, then return IRQ_STATUS
    task automatic wait_frame(input string what, output [4:0] irq_status);
        real deadline;
        begin
            deadline   = $realtime + 4000.0 + 8.0 * frame_width * frame_height + 2.0 * latency_max;
            irq_status = 5'h0;
            while ((irq_status & (IRQ_DONE | IRQ_ABORT | IRQ_TIME)) == 0 && $realtime < deadline) begin
                while (irq !== 1'b1 && $realtime < deadline)
                    wait_pclk(1);
                read_irq(irq_status);
            end
            if ((irq_status & (IRQ_DONE | IRQ_ABORT | IRQ_TIME)) == 0)
                fail($sformatf("%0s: frame did not end (%0d of %0d output beats written)", what, w_total,
                               frame_width * frame_height / 8));
        end
    endtask

    // A completed frame: every picture word written with its value, every
    // planned beat fetched and written once, nothing else written
    task automatic check_output(input string what);
        integer index;
        integer wrong;
        begin
            wrong = 0;
            for (index = 0; index < frame_out_words; index = index + 1)
                if (mem[(frame_out_base >> 2) + index] !== expect_word[index]) begin
                    wrong = wrong + 1;
                    if (wrong <= 4)
                        fail($sformatf("%0s: output word at 0x%08x is 0x%08x, expected 0x%08x", what,
                                       frame_out_base + 4 * index, mem[(frame_out_base >> 2) + index],
                                       expect_word[index]));
                end
            if (wrong > 0)
                fail($sformatf("%0s: %0d of %0d output words wrong", what, wrong, frame_out_words));
            if (w_total != frame_width * frame_height / 8 || aw_total != w_total)
                fail($sformatf("%0s: %0d AW and %0d W beats, %0d expected", what, aw_total, w_total,
                               frame_width * frame_height / 8));
            if (src_beats != frame_width * frame_height / 8)
                fail($sformatf("%0s: %0d source beats, %0d expected", what, src_beats, frame_width * frame_height / 8));
            if (dst_beats != frame_width * frame_height / 4)
                fail($sformatf("%0s: %0d destination beats, %0d expected", what, dst_beats, frame_width * frame_height / 4));
        end
    endtask

    task automatic start_frame(input bit setup_now);
        begin
            clear_counters;
            block_requests = 1'b0;
            apb(1'b1, REG_START, 32'h1, setup_now);
        end
    endtask

    // A whole frame that must complete: program, start, wait, compare
    task automatic complete_frame(input string what, input integer width, input integer height, input integer stripe);
        reg [4:0] irq_status;
        begin
            prepare_frame(width, height, stripe);
            program_frame;
            start_frame(1'b0);
            if (apb_error || apb_cut) begin
                fail($sformatf("%0s: START %0s", what, apb_cut ? "cut" : "refused"));
            end else begin
                wait_frame(what, irq_status);
                if (irq_status !== IRQ_DONE)
                    fail($sformatf("%0s: IRQ_STATUS 0x%02x at the frame's end, DONE alone expected", what, irq_status));
                check_output(what);
                write_ok(REG_IRQ_STATUS, 32'h1F);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Recovery and crossing state
    // ------------------------------------------------------------------------

    function automatic [6:0] gray(input [6:0] value);
        begin
            gray = value ^ (value >> 1);
        end
    endfunction

    function automatic [6:0] binary(input [6:0] value);
        integer i;
        begin
            binary[6] = value[6];
            for (i = 5; i >= 0; i = i - 1)
                binary[i] = binary[i + 1] ^ value[i];
        end
    endfunction

    // Both sides of a two-clock FIFO agree and it is empty; after an abort
    // it is back at its reset pointers. The write level may keep its reset
    // value (full) while the write side's clock gate is closed.
    `define FIFO_STATE(fifo, name) \
        if (fifo.w_binary !== fifo.r_binary || fifo.w_gray !== gray(fifo.w_binary) \
                || fifo.r_gray !== gray(fifo.r_binary) || fifo.w_gray_r !== fifo.w_gray \
                || fifo.r_gray_w !== fifo.r_gray || fifo.r_level !== 7'd0 \
                || (fifo.w_level !== 7'd0 && fifo.w_level !== 7'd64) || (flushed && fifo.w_binary !== 7'd0)) \
            fail($sformatf("%0s: %0s pointers write %0d (seen %0d), read %0d (seen %0d), levels %0d and %0d", \
                           what, name, fifo.w_binary, binary(fifo.w_gray_r), fifo.r_binary, \
                           binary(fifo.r_gray_w), fifo.w_level, fifo.r_level));

    task automatic check_crossings(input string what, input bit flushed);
        begin
            if (dut.u_regs.state !== 2'd0 || dut.u_regs.frame_req !== 1'b0 || dut.u_regs.tbl_req !== 1'b0
                    || dut.u_regs.pipe_hold !== 1'b0)
                fail($sformatf("%0s: register file handshake state %0d, request %b, table request %b, hold %b", what,
                               dut.u_regs.state, dut.u_regs.frame_req, dut.u_regs.tbl_req, dut.u_regs.pipe_hold));
            if (dut.u_pipe_ctrl.state !== 3'd0 || dut.u_pipe_ctrl.pipe_ack !== 1'b0 || dut.u_pipe_ctrl.pipe_done !== 1'b0
                    || dut.u_pipe_ctrl.tbl_ack !== 1'b0 || dut.u_pipe_ctrl.fifo_flush !== 1'b0
                    || dut.u_pipe_ctrl.frame_req_prev !== 1'b0 || dut.u_pipe_ctrl.tbl_req_prev !== 1'b0)
                fail($sformatf("%0s: pipe handshake state %0d, ack %b, done %b, table ack %b, flush %b, previous requests %b %b",
                               what, dut.u_pipe_ctrl.state, dut.u_pipe_ctrl.pipe_ack, dut.u_pipe_ctrl.pipe_done,
                               dut.u_pipe_ctrl.tbl_ack, dut.u_pipe_ctrl.fifo_flush, dut.u_pipe_ctrl.frame_req_prev,
                               dut.u_pipe_ctrl.tbl_req_prev));
            if (dut.u_fab_ctrl.state !== 2'd0 || dut.u_fab_ctrl.fclk_ack !== 1'b0 || dut.u_fab_ctrl.fclk_done !== 1'b0
                    || dut.u_fab_ctrl.fifo_flush !== 1'b0 || dut.u_fab_ctrl.frame_req_prev !== 1'b0)
                fail($sformatf("%0s: fabric handshake state %0d, ack %b, done %b, flush %b, previous request %b", what,
                               dut.u_fab_ctrl.state, dut.u_fab_ctrl.fclk_ack, dut.u_fab_ctrl.fclk_done,
                               dut.u_fab_ctrl.fifo_flush, dut.u_fab_ctrl.frame_req_prev));

            // Every synchronized copy equals its source
            if (dut.u_pipe_ctrl.remote !== {dut.fclk_rst_n_s, dut.tbl_req, dut.frame_req})
                fail($sformatf("%0s: pipe side sees %b", what, dut.u_pipe_ctrl.remote));
            if (dut.u_fab_ctrl.remote !== {dut.pipe_rst_n_s, dut.frame_req})
                fail($sformatf("%0s: fabric side sees %b", what, dut.u_fab_ctrl.remote));
            if (dut.u_regs.remote[7:0] !== {dut.fclk_rst_n_s, dut.pipe_rst_n_s, dut.tbl_ack, dut.fclk_axi_err,
                                            dut.fclk_done, dut.fclk_ack, dut.pipe_done, dut.pipe_ack})
                fail($sformatf("%0s: register file sees %b", what, dut.u_regs.remote));

            `FIFO_STATE(dut.u_src_fifo, "source FIFO")
            `FIFO_STATE(dut.u_dst_fifo, "destination FIFO")
            `FIFO_STATE(dut.u_out_fifo, "output FIFO")
        end
    endtask

    // A pclk reset does not stop a table access on the pipe side, and STATUS
    // does not show one, so a HIST_CLEAR can run on for 256 pipe_clk cycles
    // after STATUS reads idle. The limit is that length at pll_b, with margin.
    localparam real TABLE_DRAIN = 264.0 * (PLL_B_HIGH + PLL_B_LOW);

    // Wait until no domain is busy or in reset. At that point every AXI
    // transaction has ended, and nothing new may follow.
    task automatic settle(input string what, input bit flushed);
        reg [4:0] status;
        real      deadline;
        integer   ar_before;
        integer   aw_before;
        begin
            deadline = $realtime + 20000.0;
            status   = 5'h1F;
            while ((status & (ST_BUSY | ST_PIPE | ST_FCLK)) != 0 && $realtime < deadline)
                read_status(status);
            if ((status & (ST_BUSY | ST_PIPE | ST_FCLK)) != 0) begin
                fail($sformatf("%0s: STATUS 0x%02x, not idle 20 us after the reset", what, status));
            end else begin
                if (reads_open(0) != 0 || writes_open(0) != 0)
                    fail($sformatf("%0s: idle with %0d read bursts and %0d writes open", what, reads_open(0),
                                   writes_open(0)));
                // Table access left running by a pclk reset
                deadline = $realtime + TABLE_DRAIN;
                while (dut.u_pipe_ctrl.tbl_busy !== 1'b0 && $realtime < deadline)
                    wait_pclk(1);
                if (dut.u_pipe_ctrl.tbl_busy !== 1'b0)
                    fail($sformatf("%0s: pipe side still in a table access %0.1f ns after STATUS read idle", what,
                                   TABLE_DRAIN));

                ar_before = ar_total;
                aw_before = aw_total;
                wait_pclk(4);
                if (ar_total != ar_before || aw_total != aw_before || axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0)
                    fail($sformatf("%0s: AXI requests after the domains went idle", what));
                check_crossings(what, flushed);
            end
        end
    endtask

    // The switch runs the pipe from the source that CLKSEL names
    task automatic check_clock(input string what);
        reg [4:0] status;
        real      deadline;
        reg [4:0] expected;
        begin
            expected = clksel_shadow ? ST_CLK_B : ST_CLK_A;
            deadline = $realtime + 200.0;
            status   = 5'h0;
            while ((status & (ST_CLK_A | ST_CLK_B)) != expected && $realtime < deadline)
                read_status(status);
            if ((status & (ST_CLK_A | ST_CLK_B)) != expected)
                fail($sformatf("%0s: STATUS 0x%02x, pipe clock not on pll_%0s", what, status, clksel_shadow ? "b" : "a"));
            read_expect(REG_CLKSEL, clksel_shadow, {what, ", CLKSEL"});
        end
    endtask

    task automatic set_clksel(input bit value);
        begin
            write_ok(REG_CLKSEL, value);
            check_clock($sformatf("CLKSEL %0d", value));
        end
    endtask

    // A table write and its read-back
    task automatic table_round(input string what);
        reg [31:0] value;
        reg [15:0] address;
        begin
            value   = random32(0);
            address = TBL_LUT + 4 * pick(0, 767);
            write_ok(address, value);
            read_expect(address, value, {what, ", LUT read-back"});
        end
    endtask

    // ------------------------------------------------------------------------
    // 1 Each reset alone in mid-traffic
    // ------------------------------------------------------------------------

    // The frame is aborted in all three domains, the first access after the
    // release is refused at once, every AXI transaction of the frame ends,
    // and the next frame is exact
    task automatic mid_frame(input integer mask);
        string    what;
        reg [4:0] irq_status;
        reg [4:0] status;
        reg [4:0] expected;
        real      length;
        integer   total;
        integer   open_reads;
        integer   open_writes;
        begin
            what = $sformatf("%0s in mid-frame", names(mask));
            section = what;
            if (mask == PIPE || mask == APB)
                set_clksel(1'b1);
            random_traffic;
            prepare_frame(64, 16, pick(0, 1) ? 64 : 32);
            program_frame;
            write_ok(REG_IRQ_STATUS, 32'h1F);
            start_frame(1'b0);
            if (apb_error || apb_cut)
                fail({what, ": START not accepted"});

            // Wait until reads and writes are both under way
            total = frame_width * frame_height / 8;
            while (w_total < 4 && $realtime < apb_end_time + 20000.0)
                @(posedge fclk);
            open_reads  = reads_open(0);
            open_writes = writes_open(0);
            if (w_total < 4 || src_beats >= total || w_total >= total)
                fail($sformatf("%0s: not in mid-traffic (%0d of %0d source beats, %0d of %0d writes)", what,
                               src_beats, total, w_total, total));
            length = RESET_MIN + 40.0 + pick(0, 60);
            note($sformatf("asserted for %0.1f ns with %0d of %0d source beats and %0d of %0d writes done, %0d read bursts and %0d writes open",
                           length, src_beats, total, w_total, total, open_reads, open_writes));

            // STATUS while the reset is held
            fork
                pulse(mask, length);
                // BUSY may already be clear, once both acknowledges have dropped
                if (mask != APB) begin
                    #(25.0);
                    read_status(status);
                    expected = (mask == PIPE) ? ST_PIPE : ST_FCLK | (clksel_shadow ? ST_CLK_B : ST_CLK_A);
                    if ((status & ~ST_BUSY) !== expected)
                        fail($sformatf("%0s: STATUS 0x%02x during the reset, 0x%02x expected", what, status, expected));
                    if (apb_end_time - HOLD - PCLK_CYCLE > assert_time + length)
                        fail({what, ": STATUS read not inside the reset"});
                end
            join
            if (mask & PIPE)
                clksel_shadow = 1'b0;
            block_requests = 1'b1;

            // START with its setup phase at the first edge after the release;
            // the register file waits two more cycles after its own reset
            apb(1'b1, REG_START, 32'h1, 1'b1);
            if (!apb_error || apb_cut || apb_cycles != ((mask == APB) ? 3 : 2) || apb_setup_edge != release_edge)
                fail($sformatf("%0s: START in the first cycle after the release ended %0s after %0d cycles, PSLVERR after %0d expected",
                               what, apb_cut ? "cut" : apb_error ? "PSLVERR" : "OKAY", apb_cycles, (mask == APB) ? 3 : 2));
            if (mask == APB)
                read_expect(REG_ID, ID_VALUE, {what, ", ID"});

            settle(what, 1'b1);
            read_irq(irq_status);
            expected = (mask == APB) ? IRQ_REFUS : IRQ_ABORT | IRQ_REFUS;
            if (irq_status !== expected)
                fail($sformatf("%0s: IRQ_STATUS 0x%02x after the reset, 0x%02x expected", what, irq_status, expected));
            write_ok(REG_IRQ_STATUS, 32'h1F);
            if (mask == APB) begin
                read_expect(REG_CTRL, 32'h0, {what, ", CTRL"});
                read_expect(REG_OUT_SIZE, 32'h0, {what, ", OUT_SIZE"});
                read_expect(REG_GALPHA, 32'hFF, {what, ", GALPHA"});
                read_expect(REG_STRIPE, 32'd256, {what, ", STRIPE"});
                read_expect(REG_IRQ_ENABLE, 32'h0, {what, ", IRQ_ENABLE"});
            end
            check_clock(what);
            block_requests = 1'b0;

            complete_frame({what, ", next frame"}, 64, 16, frame_stripe);
            table_round(what);
            if (clksel_shadow)
                set_clksel(1'b0);
        end
    endtask

    // ------------------------------------------------------------------------
    // 2 The first cycle after each reset
    // ------------------------------------------------------------------------

    // Holds the reset for at least 'length', releases it between two pclk
    // edges and places a transfer's setup phase at edge s after the release
    // (edge 1 is the first after it, edge 0 the last before it)
    task automatic placed_access(input integer mask, input real length, input integer s, input bit write,
                                 input [15:0] address, input [31:0] data);
        real release_after;
        begin
            assert_resets(mask);
            #(length);
            wait_pclk(1);
            release_after = 0.001 * pick(200, 9700);
            fork
                begin
                    #((s == 0 ? PCLK_CYCLE : 0.0) + release_after);
                    release_resets(mask);
                end
                begin
                    if (s > 0) begin
                        #(release_after);
                        to_grid;
                        if (s > 1)
                            wait_pclk(s - 1);
                    end
                    apb(write, address, data, 1'b1);
                end
            join
            if (apb_setup_edge != release_edge + s - 1)
                fail($sformatf("bench placed a setup phase at edge %0d, not %0d", apb_setup_edge - release_edge + 1, s));
        end
    endtask

    // Polls STATUS from the release until none of BUSY, PIPE_RESET and
    // FCLK_RESET is set. Each domain leaves reset two of its cycles after
    // the release (the pipe after the switch has restarted, three pll_a
    // cycles) and STATUS follows within three pclk cycles, so every read
    // sampled 40 ns or more after the release must show the domain out.
    // The switch of release 1.1 restarts only once its forces release,
    // three pclk cycles after pipe_rst_n, so the pipe domain gets those
    // 30 ns on top.
    localparam real FORCE_RELEASE = 30.0;

    task automatic poll_out_of_reset(input string what, input real released, input real later = 0.0);
        reg [4:0] status;
        real      sampled;
        integer   tries;
        begin
            status = ST_PIPE | ST_FCLK;
            tries  = 0;
            while ((status & (ST_BUSY | ST_PIPE | ST_FCLK)) != 0 && tries < 20) begin
                read_status(status);
                sampled = apb_end_time - HOLD - PCLK_CYCLE;
                if ((status & (ST_PIPE | ST_FCLK)) != 0 && sampled >= released + RESET_MIN + later)
                    fail($sformatf("%0s: STATUS 0x%02x sampled %0.1f ns after the release", what, status,
                                   sampled - released));
                tries = tries + 1;
            end
            if ((status & (ST_BUSY | ST_PIPE | ST_FCLK)) != 0)
                fail($sformatf("%0s: STATUS 0x%02x, domain not out of reset", what, status));
            else
                note($sformatf("%0s: STATUS idle in the read sampled %0.1f ns after the release", what,
                               sampled - released));
        end
    endtask

    // pclk_rst_n: a transfer with its setup phase at edge s (s = 0 is
    // presented in reset) waits while the register file is in reset and
    // then ends as any other, PREADY at edge max(4, s + 2)
    task automatic first_cycle_apb;
        string     what;
        integer    s;
        integer    write;
        integer    expected_end;
        reg [31:0] value;
        begin
            section = "first cycle after pclk_rst_n";
            for (s = 0; s < 4; s = s + 1) begin
                for (write = 0; write < 2; write = write + 1) begin
                    what  = $sformatf("%0s with its setup phase at edge %0d", write ? "GALPHA write" : "ID read", s);
                    value = pick(0, 255);
                    placed_access(APB, RESET_MIN + pick(0, 20), s, write, write ? REG_GALPHA : REG_ID, value);
                    expected_end = release_edge + ((s + 2 > 4) ? s + 2 : 4) - 1;
                    if (apb_cut || apb_error || apb_end_edge != expected_end)
                        fail($sformatf("%0s: ended %0s at edge %0d, OKAY at edge %0d expected", what,
                                       apb_cut ? "cut" : apb_error ? "PSLVERR" : "OKAY",
                                       apb_end_edge - release_edge + 1, expected_end - release_edge + 1));
                    if (!write && apb_data !== ID_VALUE)
                        fail($sformatf("%0s: read 0x%08x", what, apb_data));
                    if (write)
                        read_expect(REG_GALPHA, value, what);
                end
            end
            settle(section, 1'b0);
            complete_frame("frame after pclk_rst_n", 16, 2, 16);
        end
    endtask

    // pclk_rst_n while the pipe domain clears the histogram: once STATUS
    // shows every domain idle, a table write and its read-back must work
    task automatic table_after_clear;
        reg [4:0]  status;
        reg [15:0] address;
        reg [31:0] value;
        integer    tries;
        begin
            section = "table access after pclk_rst_n during HIST_CLEAR";
            set_clksel(1'b0);
            address = TBL_LUT + 4 * pick(0, 767);
            write_ok(address, 32'h0);
            fork
                apb(1'b1, REG_HIST_CLEAR, 32'h1, 1'b0);
                begin
                    #(30.0 + pick(0, 20));
                    pulse(APB, RESET_MIN);
                end
            join
            status = 5'h1F;
            tries  = 0;
            while ((status & (ST_BUSY | ST_PIPE | ST_FCLK)) != 0 && tries < 20) begin
                read_status(status);
                tries = tries + 1;
            end
            value = random32(0);
            write_ok(address, value);
            read_expect(address, value, "LUT write once STATUS is idle");
            settle(section, 1'b0);
            table_round(section);
        end
    endtask

    // pipe_rst_n: the switch stops and returns to pll_a, CLKSEL reads 0 and
    // ignores writes up to the second pclk edge after the release, table
    // accesses and START are refused at once in the first cycle, and the
    // tables keep their words
    task automatic first_cycle_pipe;
        string     what;
        integer    s;
        reg [4:0]  status;
        reg [15:0] kept_address;
        reg [31:0] kept_value;
        begin
            section = "first cycle after pipe_rst_n";
            kept_address = TBL_LUT + 4 * pick(0, 767);
            kept_value   = random32(0);
            write_ok(kept_address, kept_value);
            set_clksel(1'b1);

            // STATUS, CLKSEL and a table write while the reset is held
            fork
                pulse(PIPE, 220.0);
                begin
                    #(25.0);
                    read_status(status);
                    if (status !== ST_PIPE)
                        fail($sformatf("STATUS 0x%02x during pipe_rst_n, PIPE_RESET alone expected", status));
                    read_expect(REG_CLKSEL, 32'h0, "CLKSEL during pipe_rst_n");
                    clksel_write_takes = 1'b0;
                    write_ok(REG_CLKSEL, 32'h1);
                    clksel_write_takes = 1'b1;
                    read_expect(REG_CLKSEL, 32'h0, "CLKSEL written during pipe_rst_n");
                    apb(1'b1, kept_address, ~kept_value, 1'b0);
                    if (!apb_error || apb_cycles != 2)
                        fail("LUT write during pipe_rst_n not refused at once");
                    if (apb_end_time - HOLD - PCLK_CYCLE > assert_time + 220.0)
                        fail("accesses during pipe_rst_n outlasted the reset");
                end
            join
            clksel_shadow = 1'b0;
            poll_out_of_reset("after a held pipe_rst_n", pipe_release_time, FORCE_RELEASE);
            check_clock("after a held pipe_rst_n");

            // Table write, then START, in the first cycle
            placed_access(PIPE, RESET_MIN, 1, 1'b1, kept_address, ~kept_value);
            if (!apb_error || apb_cycles != 2)
                fail($sformatf("LUT write in the first cycle after pipe_rst_n: %0s after %0d cycles, PSLVERR after 2 expected",
                               apb_error ? "PSLVERR" : "OKAY", apb_cycles));
            poll_out_of_reset("after pipe_rst_n", pipe_release_time, FORCE_RELEASE);
            read_expect(kept_address, kept_value, "LUT word across pipe_rst_n and a refused write");
            prepare_frame(16, 2, 16);
            program_frame;
            clear_counters;
            placed_access(PIPE, RESET_MIN, 1, 1'b1, REG_START, 32'h1);
            if (!apb_error || apb_cycles != 2)
                fail($sformatf("START in the first cycle after pipe_rst_n: %0s after %0d cycles, PSLVERR after 2 expected",
                               apb_error ? "PSLVERR" : "OKAY", apb_cycles));
            poll_out_of_reset("after pipe_rst_n", pipe_release_time, FORCE_RELEASE);
            if (ar_total != 0 || aw_total != 0)
                fail("AXI traffic after a refused START");
            read_expect(REG_IRQ_STATUS, IRQ_REFUS, "IRQ_STATUS after the refused START");
            write_ok(REG_IRQ_STATUS, 32'h1F);

            // A CLKSEL write with its access at edge s + 1 takes effect from edge 3 on
            for (s = 0; s < 3; s = s + 1) begin
                what = $sformatf("CLKSEL write with its setup phase at edge %0d after pipe_rst_n", s);
                clksel_write_takes = (s >= 2);
                placed_access(PIPE, RESET_MIN, s, 1'b1, REG_CLKSEL, 32'h1);
                clksel_write_takes = 1'b1;
                if (apb_error || apb_cut || apb_cycles != 2)
                    fail($sformatf("%0s: %0s after %0d cycles, OKAY after 2 expected", what,
                                   apb_cut ? "cut" : apb_error ? "PSLVERR" : "OKAY", apb_cycles));
                if (s < 2)
                    clksel_shadow = 1'b0;
                poll_out_of_reset(what, pipe_release_time, FORCE_RELEASE);
                check_clock(what);
            end
            settle(section, 1'b0);
            set_clksel(1'b0);
            complete_frame("frame after pipe_rst_n", 16, 2, 16);
        end
    endtask

    // fclk_rst_n: the AXI outputs (checked at every edge) stay low until the
    // domain leaves reset, START is refused at once in the first cycle, and
    // table accesses are not affected
    task automatic first_cycle_fabric;
        reg [4:0] status;
        begin
            section = "first cycle after fclk_rst_n";
            prepare_frame(32, 4, 32);
            program_frame;
            write_ok(REG_IRQ_STATUS, 32'h1F);
            fork
                pulse(FAB, 80.0);
                begin
                    #(25.0);
                    read_status(status);
                    if (status !== (ST_FCLK | ST_CLK_A))
                        fail($sformatf("STATUS 0x%02x during fclk_rst_n, FCLK_RESET and CLK_A expected", status));
                    table_round("during fclk_rst_n");
                end
            join
            poll_out_of_reset("after a held fclk_rst_n", fclk_release_time);

            clear_counters;
            placed_access(FAB, RESET_MIN, 1, 1'b1, REG_START, 32'h1);
            if (!apb_error || apb_cycles != 2)
                fail($sformatf("START in the first cycle after fclk_rst_n: %0s after %0d cycles, PSLVERR after 2 expected",
                               apb_error ? "PSLVERR" : "OKAY", apb_cycles));
            table_round("first cycles after fclk_rst_n");
            poll_out_of_reset("after fclk_rst_n", fclk_release_time);
            if (ar_total != 0 || aw_total != 0)
                fail("AXI traffic after a refused START");
            read_expect(REG_IRQ_STATUS, IRQ_REFUS, "IRQ_STATUS after the refused START");
            write_ok(REG_IRQ_STATUS, 32'h1F);

            // A table access in the first cycle is carried out
            placed_access(FAB, RESET_MIN, 1, 1'b1, TBL_LUT + 4, 32'h0F1E_2D3C);
            if (apb_error || apb_cut)
                fail("LUT write in the first cycle after fclk_rst_n refused");
            read_expect(TBL_LUT + 4, 32'h0F1E_2D3C, "LUT write in the first cycle after fclk_rst_n");
            poll_out_of_reset("after fclk_rst_n", fclk_release_time);

            // The next START is accepted and the frame is exact
            complete_frame("frame after fclk_rst_n", 32, 4, 32);
        end
    endtask

    // ------------------------------------------------------------------------
    // 3 Minimum length from random states
    // ------------------------------------------------------------------------

    function automatic string state_name(input integer kind);
        begin
            case (kind)
                0:       state_name = "idle";
                1:       state_name = "frame running";
                2:       state_name = "START in flight";
                3:       state_name = "table access in flight";
                4:       state_name = "HIST_CLEAR in flight";
                5:       state_name = "pipe clock switch in flight";
                default: state_name = "write channel stalled";
            endcase
        end
    endfunction

    task automatic minimum_round(input integer round, input integer mask);
        string    what;
        integer   kind;
        integer   delay;
        reg [4:0] irq_status;
        integer   start_result;
        bit       clksel_new;
        reg [31:0] value;
        integer   width;
        integer   height;
        begin
            kind = pick(0, 6);
            what = $sformatf("round %0d, %0s for 40 ns, %0s", round, names(mask), state_name(kind));
            section = what;
            if (chance(25))
                set_clksel(!clksel_shadow);
            random_traffic;
            width  = 8 * pick(2, 8);
            height = pick(2, 10);
            prepare_frame(width, height, 8 * pick(1, width / 8));
            program_frame;
            write_ok(REG_IRQ_STATUS, 32'h1F);
            start_result = 0;
            clksel_new   = !clksel_shadow;
            case (kind)
                0:       delay = pick(0, 200);
                1:       delay = pick(0, 3000);
                2:       delay = pick(0, 90);
                3:       delay = pick(0, 90);
                4:       delay = pick(0, 450);
                5:       delay = pick(0, 60);
                default: delay = 1500 + pick(0, 200);
            endcase
            if (kind == 6) begin
                aw_pct = 0;
                w_pct  = 0;
            end

            fork
                begin
                    case (kind)
                        1, 2, 6: begin
                            start_frame(1'b0);
                            start_result = apb_cut ? 4 : !apb_error ? 1 : (apb_cycles == 2) ? 2 : 3;
                        end
                        3:       apb(chance(50), TBL_LUT + 4 * pick(0, 767), random32(0), 1'b0);
                        4:       apb(1'b1, REG_HIST_CLEAR, 32'h1, 1'b0);
                        5: begin
                            clksel_write_takes = !(mask & PIPE);
                            apb(1'b1, REG_CLKSEL, clksel_new, 1'b0);
                            clksel_write_takes = 1'b1;
                        end
                        default: ;
                    endcase
                end
                begin
                    #(delay);
                    pulse(mask, RESET_MIN);
                end
            join
            if (mask & PIPE)
                clksel_shadow = 1'b0;
            if (kind == 6)
                random_traffic;

            // A CLKSEL write cut by pclk_rst_n may or may not have been taken
            if (kind == 5 && apb_cut && !(mask & PIPE)) begin
                wait_pclk(4);
                read_ok(REG_CLKSEL, value);
                clksel_shadow = value[0];
            end

            settle(what, 1'b0);
            read_irq(irq_status);
            if (mask & APB) begin
                if (irq_status !== 5'h0)
                    fail($sformatf("%0s: IRQ_STATUS 0x%02x after pclk_rst_n, 0 expected", what, irq_status));
            end else begin
                case (start_result)
                    1: if ((irq_status & (IRQ_DONE | IRQ_ABORT)) == 0 || (irq_status & (IRQ_DONE | IRQ_ABORT)) == (IRQ_DONE | IRQ_ABORT))
                           fail($sformatf("%0s: IRQ_STATUS 0x%02x, DONE or ABORT alone expected", what, irq_status));
                    2: if ((irq_status & (IRQ_REFUS | IRQ_DONE | IRQ_ABORT)) != IRQ_REFUS)
                           fail($sformatf("%0s: IRQ_STATUS 0x%02x after a refused START", what, irq_status));
                    3: if ((irq_status & (IRQ_ABORT | IRQ_TIME)) == 0 || (irq_status & IRQ_DONE) != 0)
                           fail($sformatf("%0s: IRQ_STATUS 0x%02x after a START ended by the reset", what, irq_status));
                    default: if ((irq_status & (IRQ_DONE | IRQ_ABORT)) != 0)
                           fail($sformatf("%0s: IRQ_STATUS 0x%02x with no frame running", what, irq_status));
                endcase
                if (start_result == 1 && (irq_status & IRQ_DONE) != 0)
                    check_output({what, ", frame done before the reset"});
            end
            write_ok(REG_IRQ_STATUS, 32'h1F);
            check_clock(what);
            table_round(what);
            complete_frame({what, ", next frame"}, 8 * pick(2, 4), pick(1, 4), 8 * pick(1, 2));
        end
    endtask

    // ------------------------------------------------------------------------
    // 4 Reset across a crossing, at every cycle offset
    // ------------------------------------------------------------------------

    // Assertion times, one inside every interval between consecutive rising
    // edges of the listed clocks in (from, from + span], as offsets from
    // 'from'. A zero-delay design is in the same state anywhere inside one
    // interval, so the list covers every offset of the window.
    real    offsets [0:511];
    integer offset_count;
    integer push_count;
    integer pop_count;
    real    push_time [0:63];
    real    pop_time  [0:63];
    integer sweep_points;

    task automatic edge_offsets(input real from, input real span, input bit use_a, input bit use_f, input bit use_p);
        real    edges [0:511];
        integer count;
        integer i;
        integer j;
        real    t;
        real    swap;
        begin
            count = 0;
            edges[count] = 0.0;
            count = count + 1;
            if (use_a)
                for (t = phase_a + PLL_A_CYCLE * $ceil((from - phase_a) / PLL_A_CYCLE + 1.0e-9); t <= from + span; t = t + PLL_A_CYCLE) begin
                    edges[count] = t - from;
                    count = count + 1;
                end
            if (use_f)
                for (t = phase_f + FCLK_CYCLE * $ceil((from - phase_f) / FCLK_CYCLE + 1.0e-9); t <= from + span; t = t + FCLK_CYCLE) begin
                    edges[count] = t - from;
                    count = count + 1;
                end
            if (use_p)
                for (t = phase_p + PCLK_CYCLE * $ceil((from - phase_p) / PCLK_CYCLE + 1.0e-9); t <= from + span; t = t + PCLK_CYCLE) begin
                    edges[count] = t - from;
                    count = count + 1;
                end
            for (i = 1; i < count; i = i + 1)
                for (j = i; j > 0 && edges[j - 1] > edges[j]; j = j - 1) begin
                    swap         = edges[j];
                    edges[j]     = edges[j - 1];
                    edges[j - 1] = swap;
                end
            offset_count = 0;
            for (i = 1; i < count; i = i + 1)
                if (edges[i] - edges[i - 1] > 0.0015) begin
                    offsets[offset_count] = 0.001 * $floor(500.0 * (edges[i] + edges[i - 1]));
                    offset_count = offset_count + 1;
                end
        end
    endtask

    // The frame request and its acknowledges (pclk to pipe_clk and fclk and
    // back), or the table request and acknowledge (pclk to pipe_clk and
    // back), with the reset asserted in each interval of the transfer
    task automatic sweep_handshake(input bit use_table);
        string    what;
        string    transfer;
        real      length;
        real      t0;
        integer   mask;
        integer   point;
        integer   outcomes [0:3];
        integer   points;
        reg [4:0] irq_status;
        reg [15:0] address;
        reg [31:0] value;
        integer   cycles;
        bit       ok;
        begin
            transfer = use_table ? "table write" : "START";
            section  = {"sweep across ", transfer};
            set_clksel(1'b0);
            traffic(30, 30, 100);
            steady = 1'b1;

            // The undisturbed transfer sets the window
            prepare_frame(8, 1, 8);
            program_frame;
            write_ok(REG_IRQ_STATUS, 32'h1F);
            wait_pclk(1);
            t0 = $realtime;
            if (use_table)
                apb(1'b1, TBL_LUT, 32'h0, 1'b1);
            else
                start_frame(1'b1);
            length = apb_end_time - t0 + PCLK_CYCLE;
            if (!use_table) begin
                wait_frame("undisturbed", irq_status);
                check_output("undisturbed");
            end
            settle("undisturbed", 1'b0);
            write_ok(REG_IRQ_STATUS, 32'h1F);

            points = 0;
            for (mask = PIPE; mask <= APB; mask = mask * 2) begin
                for (point = 0; point < 4; point = point + 1)
                    outcomes[point] = 0;
                wait_pclk(1);
                // Table writes cross between pclk and pipe_clk only, so
                // fclk_rst_n is placed once per pclk cycle there
                if (use_table)
                    edge_offsets($realtime, length, mask != FAB, 1'b0, 1'b1);
                else
                    edge_offsets($realtime, length, mask != FAB, mask != PIPE, 1'b1);
                for (point = 0; point < offset_count; point = point + 1) begin
                    what = $sformatf("%0s across %0s at %0.3f ns", names(mask), transfer, offsets[point]);
                    prepare_frame(8, 1, 8);
                    program_frame;
                    address = TBL_LUT + 4 * pick(0, 767);
                    value   = random32(0);
                    wait_pclk(1);
                    fork
                        if (use_table)
                            apb(1'b1, address, value, 1'b1);
                        else
                            start_frame(1'b1);
                        begin
                            #(offsets[point]);
                            pulse(mask, RESET_MIN);
                        end
                    join
                    cycles = apb_cycles;
                    outcomes[apb_cut ? 3 : !apb_error ? 0 : (cycles == 2) ? 1 : 2]++;
                    ok = !apb_cut && !apb_error;
                    if (mask & PIPE)
                        clksel_shadow = 1'b0;

                    settle(what, 1'b0);
                    read_irq(irq_status);
                    if (!use_table && (mask & APB) == 0) begin
                        if (ok && ((irq_status & (IRQ_DONE | IRQ_ABORT)) == 0
                                   || (irq_status & (IRQ_DONE | IRQ_ABORT)) == (IRQ_DONE | IRQ_ABORT)))
                            fail($sformatf("%0s: accepted START, IRQ_STATUS 0x%02x", what, irq_status));
                        if (!ok && cycles == 2 && (irq_status & (IRQ_REFUS | IRQ_DONE | IRQ_ABORT)) != IRQ_REFUS)
                            fail($sformatf("%0s: START refused at once, IRQ_STATUS 0x%02x", what, irq_status));
                        if (!ok && cycles > 2 && ((irq_status & (IRQ_ABORT | IRQ_TIME)) == 0 || (irq_status & IRQ_DONE) != 0))
                            fail($sformatf("%0s: START ended by the reset, IRQ_STATUS 0x%02x", what, irq_status));
                        if (ok && (irq_status & IRQ_DONE) != 0)
                            check_output(what);
                    end
                    if ((mask & APB) && irq_status !== 5'h0)
                        fail($sformatf("%0s: IRQ_STATUS 0x%02x after pclk_rst_n", what, irq_status));
                    if (use_table && (mask & (PIPE | APB)) == 0 && !ok)
                        fail($sformatf("%0s: table write refused across an fclk reset", what));
                    if (use_table && ok)
                        read_expect(address, value, {what, ", read-back"});
                    write_ok(REG_IRQ_STATUS, 32'h1F);

                    // The next transfer of the same kind
                    if (use_table)
                        table_round(what);
                    else
                        complete_frame({what, ", next frame"}, 8, 1, 8);
                    points = points + 1;
                end
                note($sformatf("%0s across %0s: %0d offsets in %0.1f ns, %0d OKAY, %0d refused at once, %0d PSLVERR later, %0d cut",
                               names(mask), transfer, offset_count, length, outcomes[0], outcomes[1], outcomes[2],
                               outcomes[3]));
            end
            sweep_points = sweep_points + points;
            steady = 1'b0;
        end
    endtask

    // The source FIFO's write pointer (fclk to pipe_clk) or read pointer
    // (pipe_clk to fclk): the reset is asserted in each interval around
    // the crossing of one pointer step in mid-frame
    always @(posedge fclk)
        if (dut.u_src_fifo.w_push === 1'b1 && dut.u_src_fifo.w_rst_n === 1'b1 && push_count < 64) begin
            push_time[push_count] = $realtime;
            push_count = push_count + 1;
        end

    always @(posedge pll_a)
        if (dut.u_clk_pipe.u_switch.en_a === 1'b1 && dut.u_src_fifo.r_pop === 1'b1 && dut.u_src_fifo.r_rst_n === 1'b1
                && pop_count < 64) begin
            pop_time[pop_count] = $realtime;
            pop_count = pop_count + 1;
        end

    task automatic sweep_pointer(input bit read_side);
        string    what;
        string    pointer;
        integer   step;
        integer   mask;
        integer   point;
        real      t0;
        real      step_time;
        real      start_length;
        real      when;
        reg [4:0] irq_status;
        integer   points;
        begin
            pointer = read_side ? "read pointer" : "write pointer";
            section = {"sweep across the source FIFO ", pointer};
            set_clksel(1'b0);
            traffic(30, 30, 100);
            steady = 1'b1;
            step = read_side ? 16 : 20;

            // Undisturbed frame: time of the chosen step after the START setup
            prepare_frame(64, 8, 64);
            program_frame;
            write_ok(REG_IRQ_STATUS, 32'h1F);
            wait_pclk(1);
            t0 = $realtime;
            push_count = 0;
            pop_count  = 0;
            start_frame(1'b1);
            start_length = apb_end_time - t0;
            wait_frame("undisturbed", irq_status);
            check_output("undisturbed");
            step_time = (read_side ? pop_time[step] : push_time[step]) - t0;
            if (step_time - PLL_A_CYCLE - FCLK_CYCLE < start_length)
                fail($sformatf("step %0d at %0.3f ns falls inside the START transfer (%0.3f ns)", step, step_time, start_length));
            settle("undisturbed", 1'b0);
            write_ok(REG_IRQ_STATUS, 32'h1F);

            points = 0;
            for (mask = PIPE; mask <= APB; mask = mask * 2) begin
                // From one cycle of the writing clock before the step to
                // three reading cycles and more after it
                edge_offsets(t0 + step_time - (read_side ? PLL_A_CYCLE : FCLK_CYCLE), 6.0, 1'b1, 1'b1, mask == APB);
                for (point = 0; point < offset_count; point = point + 1) begin
                    prepare_frame(64, 8, 64);
                    program_frame;
                    wait_pclk(1);
                    t0 = $realtime;
                    when = step_time - (read_side ? PLL_A_CYCLE : FCLK_CYCLE) + offsets[point];
                    what = $sformatf("%0s at %0.3f ns from %0s step %0d", names(mask), when - step_time, pointer, step);
                    push_count = 0;
                    pop_count  = 0;
                    fork
                        start_frame(1'b1);
                        begin
                            #(when);
                            pulse(mask, RESET_MIN);
                        end
                    join
                    if (mask & PIPE)
                        clksel_shadow = 1'b0;

                    // The sweep only means something if the frame ran as the undisturbed one did
                    if (apb_error || apb_cut)
                        fail({what, ": START not accepted"});
                    if (!read_side && push_count > step && (push_time[step] - t0 - step_time > 0.0005
                                                            || step_time - (push_time[step] - t0) > 0.0005))
                        fail($sformatf("%0s: step at %0.3f ns, %0.3f ns in the undisturbed frame", what,
                                       push_time[step] - t0, step_time));
                    if (read_side && pop_count > step && (pop_time[step] - t0 - step_time > 0.0005
                                                          || step_time - (pop_time[step] - t0) > 0.0005))
                        fail($sformatf("%0s: step at %0.3f ns, %0.3f ns in the undisturbed frame", what,
                                       pop_time[step] - t0, step_time));

                    settle(what, 1'b1);
                    read_irq(irq_status);
                    if (irq_status !== ((mask & APB) ? 5'h0 : IRQ_ABORT))
                        fail($sformatf("%0s: IRQ_STATUS 0x%02x after the reset", what, irq_status));
                    write_ok(REG_IRQ_STATUS, 32'h1F);
                    complete_frame({what, ", next frame"}, 16, 2, 16);
                    points = points + 1;
                end
                note($sformatf("%0s across the %0s: %0d offsets from %0.3f to %0.3f ns around the step", names(mask),
                               pointer, offset_count, offsets[0] - (read_side ? PLL_A_CYCLE : FCLK_CYCLE),
                               offsets[offset_count - 1] - (read_side ? PLL_A_CYCLE : FCLK_CYCLE)));
            end
            sweep_points = sweep_points + points;
            steady = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer rounds;
    integer round;
    integer mask;
    integer parts;
    real    part_start;

    task automatic note_time(input string what);
        begin
            $display("time %0s: %0.1f us simulated, %0d errors so far", what, ($realtime - part_start) / 1000.0, errors);
            part_start = $realtime;
        end
    endtask
    integer masks [0:6];
    integer mask_count [1:7];
    real    started;

    initial begin
        errors             = 0;
        section            = "power-up";
        for (mask = 1; mask <= 7; mask = mask + 1)
            assertions[mask] = 0;
        assertions[PIPE | FAB | APB] = 1;
        rng                = plus_seed(7);
        pipe_rst_n         = 1'b0;
        fclk_rst_n         = 1'b0;
        pclk_rst_n         = 1'b0;
        pclk_reset_count   = 0;
        pclk_edges         = 0;
        pclk_after_release = 0;
        pclk_prev_reset    = 1'b0;
        pclk_armed         = 1'b0;
        fclk_edges         = 0;
        fclk_after_release = 0;
        fclk_prev_reset    = 1'b0;
        fclk_armed         = 1'b0;
        slave_resets       = 0;
        block_requests     = 1'b0;
        blocked_requests   = 0;
        steady             = 1'b0;
        clksel_shadow      = 1'b0;
        clksel_write_takes = 1'b1;
        push_count         = 0;
        pop_count          = 0;
        sweep_points       = 0;
        apb_end_time       = -1.0;
        apb_psel           = 1'b0;
        apb_penable        = 1'b0;
        apb_pwrite         = 1'b0;
        apb_paddr          = 16'h0;
        apb_pwdata         = 32'h0;
        scan_en            = 1'b0;
        scan_mode          = 1'b0;
        scan_in            = 16'h0;
        frame_out_base     = OUT_REGION;
        frame_out_words    = 0;
        frame_src_base     = SRC_REGION;
        frame_dst_base     = DST_REGION;
        frame_src_stride   = 0;
        frame_dst_stride   = 0;
        frame_height       = 0;
        frame_width        = 8;
        shadow_reset;
        slave_clear;
        clear_counters;
        traffic(40, 80, 100);
        if (!$value$plusargs("rounds=%d", rounds))
            rounds = 28;
        #(0.0);
        $display("seed %0d, rounds %0d", seed_argument(0), rounds);

        // All three together from power-up
        #(RESET_MIN + 20.0);
        release_resets(PIPE | FAB | APB);
        part_start = 0.0;
        settle(section, 1'b0);
        read_expect(REG_ID, ID_VALUE, "ID");
        complete_frame("first frame", 32, 4, 32);

        if (!$value$plusargs("parts=%d", parts))
            parts = 31;

        // 1 and 2 with it: each reset alone in mid-frame
        if (parts & 1) begin
            mid_frame(PIPE);
            mid_frame(FAB);
            mid_frame(APB);
            note_time("mid-frame");
        end

        // 2 The first cycle after each reset
        if (parts & 2) begin
            first_cycle_apb;
            first_cycle_pipe;
            first_cycle_fabric;
            note_time("first cycle");
        end
        if (parts & 16) begin
            table_after_clear;
            note_time("table access after HIST_CLEAR");
        end

        // 3 Minimum length, alone and together, from random states
        for (round = 1; round <= 7; round = round + 1)
            mask_count[round] = 0;
        if (!(parts & 4))
            rounds = 0;
        masks[0] = PIPE;
        masks[1] = FAB;
        masks[2] = APB;
        masks[3] = PIPE | FAB | APB;
        masks[4] = PIPE | FAB;
        masks[5] = PIPE | APB;
        masks[6] = FAB | APB;
        for (round = 0; round < rounds; round = round + 1) begin
            mask = (round < rounds - 3) ? masks[round % 4] : masks[4 + round - (rounds - 3)];
            minimum_round(round, mask);
            mask_count[mask] = mask_count[mask] + 1;
        end
        if (parts & 4) begin
            section = "minimum length";
            note($sformatf("%0d rounds: pipe %0d, fclk %0d, pclk %0d, all three %0d, pairs %0d", rounds, mask_count[1],
                           mask_count[2], mask_count[4], mask_count[7], mask_count[3] + mask_count[5] + mask_count[6]));
            note_time("minimum length");
        end

        // 4 Across a handshake and a Gray pointer, every offset
        if (parts & 8) begin
            sweep_handshake(1'b0);
            note_time("START sweep");
            sweep_handshake(1'b1);
            note_time("table sweep");
            sweep_pointer(1'b0);
            sweep_pointer(1'b1);
            note_time("pointer sweeps");
        end

        section = "end";
        $display("cases: %0d minimum-length rounds, %0d sweep points; resets asserted: pipe_rst_n %0d, fclk_rst_n %0d, pclk_rst_n %0d, pairs %0d, all three %0d",
                 rounds, sweep_points, assertions[PIPE], assertions[FAB], assertions[APB],
                 assertions[PIPE | FAB] + assertions[PIPE | APB] + assertions[FAB | APB], assertions[PIPE | FAB | APB]);
        if (errors == 0)
            $display("RESETS PASS");
        else
            $display("RESETS FAIL: %0d errors", errors);
        $finish;
    end

    function automatic [31:0] seed_argument(input integer unused);
        reg [31:0] value;
        begin
            if (!$value$plusargs("seed=%d", value))
                value = 1;
            seed_argument = value;
        end
    endfunction

endmodule
