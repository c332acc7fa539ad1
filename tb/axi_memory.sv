// ============================================================================
// axi_memory.sv
// AXI4 slave memory with protocol checks
// ============================================================================

`timescale 1ns/1ps

module axi_memory (
    input              fclk,
    input              rst_n,

    input      [31:0]  araddr,
    input      [7:0]   arlen,
    input      [2:0]   arsize,
    input      [1:0]   arburst,
    input      [3:0]   arid,
    input      [3:0]   arcache,
    input      [2:0]   arprot,
    input              arvalid,
    output reg         arready,
    output reg [255:0] rdata,
    output reg [3:0]   rid,
    output reg [1:0]   rresp,
    output reg         rlast,
    output reg         rvalid,
    input              rready,

    input      [31:0]  awaddr,
    input      [7:0]   awlen,
    input      [2:0]   awsize,
    input      [1:0]   awburst,
    input      [3:0]   awid,
    input      [3:0]   awcache,
    input      [2:0]   awprot,
    input              awvalid,
    output reg         awready,
    input      [255:0] wdata,
    input      [31:0]  wstrb,
    input              wlast,
    input              wvalid,
    output reg         wready,
    output reg [1:0]   bresp,
    output reg         bvalid,
    input              bready
);

    // ------------------------------------------------------------------------
    // Storage and settings
    // ------------------------------------------------------------------------

    localparam MEM_WORDS   = 262144;
    localparam PLAN_BEATS  = 16384;
    localparam QUEUE_DEPTH = 256;
    localparam real SAMPLE = 0.1;

    logic [31:0] mem [0:MEM_WORDS-1];

    int          latency_ps;
    int          ar_ready_pct;
    int          ar_ready_every;
    int          r_valid_pct;
    int          aw_ready_pct;
    int          w_ready_pct;
    int          b_valid_pct;
    int          b_delay_ps;
    bit          interleave;
    int          read_error_at;
    int          write_error_at;
    bit          allow_null_strobe;
    int unsigned seed;

    // Expected beat addresses of the running frame, in issue order
    bit          plan_on;
    logic [31:0] plan_src  [0:PLAN_BEATS-1];
    logic [31:0] plan_dst  [0:PLAN_BEATS-1];
    logic [31:0] plan_out  [0:PLAN_BEATS-1];
    int          plan_src_beats;
    int          plan_dst_beats;
    int          plan_out_beats;
    int          src_index;
    int          dst_index;
    int          out_index;

    // Counters and times
    int          errors;
    string       first_error;
    int          ar_count;
    int          aw_count;
    int          w_beats;
    int          w_null_beats;
    int          src_bursts;
    int          interleaved;
    int          rready_low;
    real         w_first_time;
    real         w_last_time;
    real         w_time        [0:PLAN_BEATS-1];
    real         src_ar_time   [0:PLAN_BEATS-1];
    int          src_ar_end    [0:PLAN_BEATS-1];
    bit          src_ar_row    [0:PLAN_BEATS-1];
    int          src_row_first [0:PLAN_BEATS-1];
    bit          ar_id_log     [0:63];
    int          ar_edges;

    // ------------------------------------------------------------------------
    // Queues
    // ------------------------------------------------------------------------

    logic [31:0] rq_addr  [0:1][0:QUEUE_DEPTH-1];
    logic [7:0]  rq_len   [0:1][0:QUEUE_DEPTH-1];
    logic [2:0]  rq_size  [0:1][0:QUEUE_DEPTH-1];
    bit          rq_error [0:1][0:QUEUE_DEPTH-1];
    longint      rq_ready [0:1][0:QUEUE_DEPTH-1];
    int          rq_head  [0:1];
    int          rq_tail  [0:1];
    int          rq_beat  [0:1];

    logic [31:0] awq_addr [0:QUEUE_DEPTH-1];
    int          awq_head;
    int          awq_tail;

    logic [255:0] wq_data [0:QUEUE_DEPTH-1];
    logic [31:0]  wq_strb [0:QUEUE_DEPTH-1];
    int           wq_head;
    int           wq_tail;

    bit          bq_error [0:QUEUE_DEPTH-1];
    longint      bq_ready [0:QUEUE_DEPTH-1];
    int          bq_head;
    int          bq_tail;

    int          r_current;
    int          reset_edges;
    bit          had_reset;
    int          release_edges;

    // DUT outputs as presented at the coming edge
    logic [31:0]  s_araddr;
    logic [7:0]   s_arlen;
    logic [2:0]   s_arsize;
    logic [1:0]   s_arburst;
    logic [3:0]   s_arid;
    logic         s_arvalid;
    logic         s_rready;
    logic [31:0]  s_awaddr;
    logic [7:0]   s_awlen;
    logic [2:0]   s_awsize;
    logic [1:0]   s_awburst;
    logic [3:0]   s_awid;
    logic         s_awvalid;
    logic [255:0] s_wdata;
    logic [31:0]  s_wstrb;
    logic         s_wlast;
    logic         s_wvalid;
    logic         s_bready;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    function automatic int unsigned next_random();
        seed = seed ^ (seed << 13);
        seed = seed ^ (seed >> 17);
        seed = seed ^ (seed << 5);
        return seed;
    endfunction

    function automatic bit chance(int pct);
        return (next_random() % 100) < pct;
    endfunction

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    function automatic void report(string text);
        errors = errors + 1;
        if (errors == 1)
            first_error = text;
        if (errors <= 40)
            $display("ERROR axi at %0.3f ns: %s", $realtime, text);
    endfunction

    function automatic void fill(logic [31:0] value);
        for (int i = 0; i < MEM_WORDS; i++)
            mem[i] = value;
    endfunction

    function automatic void load(string path);
        $readmemh(path, mem);
    endfunction

    function automatic int outstanding();
        return (rq_tail[0] - rq_head[0]) + (rq_tail[1] - rq_head[1]) + (awq_tail - awq_head)
               + (wq_tail - wq_head) + (bq_tail - bq_head) + (rvalid ? 1 : 0) + (bvalid ? 1 : 0);
    endfunction

    function automatic int reads_outstanding();
        return (rq_tail[0] - rq_head[0]) + (rq_tail[1] - rq_head[1]);
    endfunction

    function automatic int writes_outstanding();
        return (awq_tail - awq_head) + (wq_tail - wq_head) + (bq_tail - bq_head) + (bvalid ? 1 : 0);
    endfunction

    function automatic void clear_counters();
        ar_count     = 0;
        aw_count     = 0;
        w_beats      = 0;
        w_null_beats = 0;
        src_bursts   = 0;
        interleaved  = 0;
        w_first_time = 0.0;
        w_last_time  = 0.0;
    endfunction

    function automatic void plan_restart();
        src_index  = 0;
        dst_index  = 0;
        out_index  = 0;
        src_bursts = 0;
    endfunction

    function automatic void drop_queues();
        for (int id = 0; id < 2; id++) begin
            rq_head[id] = 0;
            rq_tail[id] = 0;
            rq_beat[id] = 0;
        end
        awq_head  = 0;
        awq_tail  = 0;
        wq_head   = 0;
        wq_tail   = 0;
        bq_head   = 0;
        bq_tail   = 0;
        r_current = -1;
        arready   = 1'b0;
        rvalid    = 1'b0;
        rlast     = 1'b0;
        rdata     = '0;
        rid       = '0;
        rresp     = '0;
        awready   = 1'b0;
        wready    = 1'b0;
        bvalid    = 1'b0;
        bresp     = '0;
    endfunction

    function automatic logic [255:0] beat_data(logic [31:0] address, logic [2:0] size);
        logic [255:0] data;
        int           word;
        word = (address & 32'hFFFFE0) >> 2;
        for (int i = 0; i < 8; i++)
            data[32*i +: 32] = mem[(word + i) % MEM_WORDS];
        // Lanes outside a narrow beat carry noise so that a wrong lane shows
        if (size == 3'd4) begin
            for (int i = 0; i < 4; i++) begin
                if (address[4])
                    data[32*i +: 32] = next_random();
                else
                    data[128 + 32*i +: 32] = next_random();
            end
        end
        return data;
    endfunction

    // ------------------------------------------------------------------------
    // Settings at time zero
    // ------------------------------------------------------------------------

    initial begin
        latency_ps        = 0;
        ar_ready_pct      = 100;
        ar_ready_every    = 0;
        ar_edges          = 0;
        r_valid_pct       = 100;
        aw_ready_pct      = 100;
        w_ready_pct       = 100;
        b_valid_pct       = 100;
        b_delay_ps        = 0;
        interleave        = 1'b1;
        read_error_at     = -1;
        write_error_at    = -1;
        allow_null_strobe = 1'b0;
        seed              = 32'h1234_5678;
        plan_on           = 1'b0;
        plan_src_beats    = 0;
        plan_dst_beats    = 0;
        plan_out_beats    = 0;
        errors            = 0;
        rready_low        = 0;
        reset_edges       = 0;
        release_edges     = 0;
        had_reset         = 1'b0;
        reset_time        = 0.0;
        edge_after_reset  = 1'b0;
        edge_in_reset     = 1'b0;
        s_arvalid         = 1'b0;
        s_awvalid         = 1'b0;
        s_wvalid          = 1'b0;
        s_rready          = 1'b0;
        s_bready          = 1'b0;
        s_araddr          = '0;
        s_arlen           = '0;
        s_arsize          = '0;
        s_arburst         = '0;
        s_arid            = '0;
        s_awaddr          = '0;
        s_awlen           = '0;
        s_awsize          = '0;
        s_awburst         = '0;
        s_awid            = '0;
        s_wdata           = '0;
        s_wstrb           = '0;
        s_wlast           = 1'b0;
        clear_counters();
        plan_restart();
        drop_queues();
    end

    // Fabric reset clears the slave at once
    always @(negedge rst_n)
        drop_queues();

    // ------------------------------------------------------------------------
    // One step per fclk edge, just after it
    // ------------------------------------------------------------------------

    // The step runs shortly after each edge. The handshakes of that edge are
    // judged from the DUT outputs captured one step earlier, which were the
    // values present at the edge, so no evaluation order can race.
    bit  edge_in_reset;
    bit  edge_after_reset;
    real reset_time;

    always @(negedge rst_n)
        reset_time = $realtime;

    initial begin
        forever begin
            @(posedge fclk);
            edge_in_reset    = !rst_n;
            edge_after_reset = !rst_n && $realtime > reset_time + 0.001;
            #(SAMPLE);
            step();
        end
    end

    function automatic void step();
        bit ar_done;
        bit r_done;
        bit aw_done;
        bit w_done;
        bit b_done;
        bit in_reset;

        // Edges are counted by the reset level at the edge itself
        in_reset = !rst_n;
        if (edge_in_reset) begin
            reset_edges   = reset_edges + 1;
            release_edges = 0;
        end else begin
            if (reset_edges > 0)
                had_reset = 1'b1;
            reset_edges = 0;
            if (release_edges < 1000)
                release_edges = release_edges + 1;
        end

        ar_done = s_arvalid && arready;
        r_done  = rvalid && s_rready;
        aw_done = s_awvalid && awready;
        w_done  = s_wvalid && wready;
        b_done  = bvalid && s_bready;

        if (in_reset && (ar_done || r_done || aw_done || w_done || b_done))
            report("handshake completed during fclk reset");

        // Held requests keep their payload
        if (!in_reset && s_arvalid && !ar_done && !(arvalid && araddr == s_araddr && arlen == s_arlen
                && arsize == s_arsize && arid == s_arid))
            report("ARVALID dropped or AR payload changed before ARREADY");
        if (!in_reset && s_awvalid && !aw_done && !(awvalid && awaddr == s_awaddr))
            report("AWVALID dropped or AW payload changed before AWREADY");
        if (!in_reset && s_wvalid && !w_done && !(wvalid && wdata == s_wdata && wstrb == s_wstrb))
            report("WVALID dropped or W payload changed before WREADY");

        if (!in_reset) begin
            if (ar_done)
                accept_read();
            if (r_done)
                finish_beat();
            if (aw_done)
                accept_write_address();
            if (w_done)
                accept_write_data();
            if (b_done)
                bvalid = 1'b0;
            match_writes();
        end

        // Outputs the DUT presents at the coming edge
        s_araddr  = araddr;
        s_arlen   = arlen;
        s_arsize  = arsize;
        s_arburst = arburst;
        s_arid    = arid;
        s_arvalid = arvalid;
        s_rready  = rready;
        s_awaddr  = awaddr;
        s_awlen   = awlen;
        s_awsize  = awsize;
        s_awburst = awburst;
        s_awid    = awid;
        s_awvalid = awvalid;
        s_wdata   = wdata;
        s_wstrb   = wstrb;
        s_wlast   = wlast;
        s_wvalid  = wvalid;
        s_bready  = bready;

        // Reset keeps every DUT valid and ready low from the first edge after
        // its assertion until two edges after release. A reset asserted in
        // the edge's own time step is judged from the next edge.
        // The power-up reset starts from unknown state, so it is judged from
        // its third edge.
        if ((in_reset && (had_reset ? (edge_after_reset || reset_edges >= 2) : reset_edges >= 3))
                || (!edge_in_reset && release_edges <= 2 && had_reset)) begin
            if (arvalid || rready || awvalid || wvalid || bready)
                report($sformatf("AXI output high in fclk reset (arvalid %0d rready %0d awvalid %0d wvalid %0d bready %0d; %s)",
                                 arvalid, rready, awvalid, wvalid, bready,
                                 in_reset ? $sformatf("edge %0d of the reset", reset_edges)
                                          : $sformatf("edge %0d after release", release_edges)));
        end

        // Fields that never change outside reset
        if (!in_reset && !edge_in_reset && release_edges > 2) begin
            if (arcache != 4'b0011 || arprot != 3'b000 || arburst != 2'b01)
                report($sformatf("ARCACHE %0d, ARPROT %0d, ARBURST %0d (3, 0 and 1 at all times)", arcache, arprot, arburst));
            if (awcache != 4'b0011 || awprot != 3'b000 || awburst != 2'b01 || awlen != 8'd0 || awsize != 3'd5 || awid != 4'd0)
                report($sformatf("AWCACHE %0d, AWPROT %0d, AWBURST %0d, AWLEN %0d, AWSIZE %0d, AWID %0d (3, 0, 1, 0, 5, 0 at all times)",
                                 awcache, awprot, awburst, awlen, awsize, awid));
            if (!wlast)
                report("WLAST low (1 at all times)");
            if (wstrb != 32'hFFFF_FFFF && !(wstrb == 32'h0 && allow_null_strobe))
                report($sformatf("WSTRB 0x%08x outside a write beat (all ones at all times)", wstrb));
        end

        // DR-1: read data is never refused outside reset
        if (!in_reset && !edge_in_reset && release_edges > 8 && !rready) begin
            rready_low = rready_low + 1;
            if (rready_low <= 3)
                report("RREADY low outside reset");
        end

        if (in_reset) begin
            drop_queues();
        end else begin
            drive_read();
            drive_write();
        end
    endfunction

    // ------------------------------------------------------------------------
    // Read channel
    // ------------------------------------------------------------------------

    function automatic void accept_read();
        int id;
        int bytes;
        int tail;
        logic [31:0] address;

        if (ar_count < 64)
            ar_id_log[ar_count] = s_arid[0];
        ar_count = ar_count + 1;
        id = s_arid;
        bytes = 1 << s_arsize;

        if (s_arid > 1)
            report($sformatf("ARID %0d is neither 0 (source) nor 1 (destination)", s_arid));
        if (s_arlen > 15)
            report($sformatf("ARLEN %0d above 15 at 0x%08x", s_arlen, s_araddr));
        if (s_arburst != 2'b01)
            report($sformatf("ARBURST %0d is not INCR", s_arburst));
        if (s_arid == 0 && s_arsize != 3'd5)
            report($sformatf("source read with ARSIZE %0d", s_arsize));
        if (s_arid == 1 && s_arsize != 3'd4)
            report($sformatf("destination read with ARSIZE %0d (DR-1 needs 128-bit beats)", s_arsize));
        if ((s_araddr & (bytes - 1)) != 0)
            report($sformatf("ARADDR 0x%08x not aligned to its beat", s_araddr));
        if ((s_araddr & 32'hFFF) + (s_arlen + 1) * bytes > 4096)
            report($sformatf("read burst at 0x%08x, %0d beats of %0d bytes, crosses 4 KB", s_araddr, s_arlen + 1, bytes));
        if (s_araddr >= MEM_WORDS * 4)
            report($sformatf("ARADDR 0x%08x outside memory", s_araddr));

        // Order and addresses against the frame's fetch plan
        if (plan_on) begin
            for (int i = 0; i <= s_arlen; i++) begin
                address = s_araddr + i * bytes;
                if (id == 0) begin
                    if (src_index >= plan_src_beats)
                        report($sformatf("source beat 0x%08x beyond the %0d planned", address, plan_src_beats));
                    else if (address != plan_src[src_index])
                        report($sformatf("source beat %0d at 0x%08x, planned 0x%08x", src_index, address, plan_src[src_index]));
                    src_index = src_index + 1;
                end else if (id == 1) begin
                    if (dst_index >= plan_dst_beats)
                        report($sformatf("destination beat 0x%08x beyond the %0d planned", address, plan_dst_beats));
                    else if (address != plan_dst[dst_index])
                        report($sformatf("destination beat %0d at 0x%08x, planned 0x%08x", dst_index, address, plan_dst[dst_index]));
                    dst_index = dst_index + 1;
                end
            end
            if (id == 0 && src_bursts < PLAN_BEATS) begin
                src_ar_time[src_bursts] = $realtime - SAMPLE;
                src_ar_end[src_bursts]  = src_index;
                src_ar_row[src_bursts]  = (src_index - s_arlen - 1 < plan_src_beats) ?
                                          src_row_first[src_index - s_arlen - 1] : 1'b0;
                src_bursts = src_bursts + 1;
            end
        end

        if (id < 2) begin
            tail = rq_tail[id];
            if (tail - rq_head[id] >= QUEUE_DEPTH) begin
                report("more than 256 read bursts outstanding on one ID");
            end else begin
                rq_addr[id][tail % QUEUE_DEPTH]  = s_araddr;
                rq_len[id][tail % QUEUE_DEPTH]   = s_arlen;
                rq_size[id][tail % QUEUE_DEPTH]  = s_arsize;
                rq_error[id][tail % QUEUE_DEPTH] = (ar_count - 1 == read_error_at);
                rq_ready[id][tail % QUEUE_DEPTH] = now_ps() + latency_ps;
                rq_tail[id] = tail + 1;
            end
        end
    endfunction

    function automatic void finish_beat();
        int id;
        id = r_current;
        rvalid = 1'b0;
        if (id >= 0) begin
            if (rq_beat[id] == rq_len[id][rq_head[id] % QUEUE_DEPTH]) begin
                rq_head[id] = rq_head[id] + 1;
                rq_beat[id] = 0;
            end else begin
                rq_beat[id] = rq_beat[id] + 1;
            end
        end
        r_current = -1;
    endfunction

    function automatic void drive_read();
        int choices [0:1];
        int count;
        int id;
        int head;
        logic [31:0] address;

        // A fixed ARREADY pattern, one edge in ar_ready_every, when it is set
        ar_edges = ar_edges + 1;
        if (ar_ready_every > 0)
            arready = (ar_edges % ar_ready_every) == 0;
        else
            arready = chance(ar_ready_pct);
        if (rvalid)
            return;

        count = 0;
        for (int i = 0; i < 2; i++) begin
            if (rq_tail[i] != rq_head[i] && rq_ready[i][rq_head[i] % QUEUE_DEPTH] <= now_ps()) begin
                choices[count] = i;
                count = count + 1;
            end
        end
        if (count == 0 || !chance(r_valid_pct))
            return;

        // Interleave the two IDs beat by beat, or finish the open burst first
        id = choices[0];
        if (count == 2) begin
            if (interleave)
                id = next_random() % 2;
            else if (rq_beat[1] != 0)
                id = 1;
        end
        if (rq_beat[1 - id] != 0)
            interleaved = interleaved + 1;

        head = rq_head[id] % QUEUE_DEPTH;
        address = rq_addr[id][head] + rq_beat[id] * (1 << rq_size[id][head]);
        rdata     = beat_data(address, rq_size[id][head]);
        rid       = id;
        rresp     = rq_error[id][head] ? 2'b10 : 2'b00;
        rlast     = (rq_beat[id] == rq_len[id][head]);
        rvalid    = 1'b1;
        r_current = id;
    endfunction

    // ------------------------------------------------------------------------
    // Write channels
    // ------------------------------------------------------------------------

    function automatic void accept_write_address();
        aw_count = aw_count + 1;
        if (s_awlen != 0)
            report($sformatf("AWLEN %0d, one-beat bursts expected", s_awlen));
        if (s_awsize != 3'd5)
            report($sformatf("AWSIZE %0d, 32-byte beats expected", s_awsize));
        if (s_awburst != 2'b01)
            report($sformatf("AWBURST %0d is not INCR", s_awburst));
        if (s_awid != 0)
            report($sformatf("AWID %0d, 0 expected", s_awid));
        if (s_awaddr[4:0] != 0)
            report($sformatf("AWADDR 0x%08x not aligned to 32 bytes", s_awaddr));
        if (s_awaddr >= MEM_WORDS * 4)
            report($sformatf("AWADDR 0x%08x outside memory", s_awaddr));
        if (plan_on) begin
            if (out_index >= plan_out_beats)
                report($sformatf("output beat 0x%08x beyond the %0d planned", s_awaddr, plan_out_beats));
            else if (s_awaddr != plan_out[out_index])
                report($sformatf("output beat %0d at 0x%08x, planned 0x%08x (tile order)", out_index, s_awaddr, plan_out[out_index]));
            out_index = out_index + 1;
        end
        if (awq_tail - awq_head >= QUEUE_DEPTH) begin
            report("more than 256 write addresses outstanding");
        end else begin
            awq_addr[awq_tail % QUEUE_DEPTH] = s_awaddr;
            awq_tail = awq_tail + 1;
        end
    endfunction

    function automatic void accept_write_data();
        if (!s_wlast)
            report("WLAST low on a one-beat burst");
        if (s_wstrb != 32'hFFFF_FFFF && !(s_wstrb == 32'h0 && allow_null_strobe))
            report($sformatf("WSTRB 0x%08x (all ones, or zero only for an aborted frame)", s_wstrb));
        if (wq_tail - wq_head >= QUEUE_DEPTH) begin
            report("more than 256 write beats ahead of their addresses");
        end else begin
            wq_data[wq_tail % QUEUE_DEPTH] = s_wdata;
            wq_strb[wq_tail % QUEUE_DEPTH] = s_wstrb;
            wq_tail = wq_tail + 1;
        end
        if (s_wstrb == 32'h0) begin
            w_null_beats = w_null_beats + 1;
        end else begin
            if (w_beats == 0)
                w_first_time = $realtime - SAMPLE;
            w_last_time = $realtime - SAMPLE;
            if (w_beats < PLAN_BEATS)
                w_time[w_beats] = $realtime - SAMPLE;
            w_beats = w_beats + 1;
        end
    endfunction

    function automatic void match_writes();
        int word;
        int ah;
        int wh;
        while (awq_head != awq_tail && wq_head != wq_tail) begin
            ah = awq_head % QUEUE_DEPTH;
            wh = wq_head % QUEUE_DEPTH;
            word = awq_addr[ah] >> 2;
            for (int i = 0; i < 8; i++)
                for (int b = 0; b < 4; b++)
                    if (wq_strb[wh][4*i + b] && word + i < MEM_WORDS)
                        mem[word + i][8*b +: 8] = wq_data[wh][32*i + 8*b +: 8];
            if (bq_tail - bq_head < QUEUE_DEPTH) begin
                bq_error[bq_tail % QUEUE_DEPTH] = (aw_count - (awq_tail - awq_head) == write_error_at);
                bq_ready[bq_tail % QUEUE_DEPTH] = now_ps() + b_delay_ps;
                bq_tail = bq_tail + 1;
            end
            awq_head = awq_head + 1;
            wq_head  = wq_head + 1;
        end
    endfunction

    function automatic void drive_write();
        int head;
        awready = chance(aw_ready_pct);
        wready  = chance(w_ready_pct);
        if (bvalid || bq_head == bq_tail)
            return;
        head = bq_head % QUEUE_DEPTH;
        if (bq_ready[head] <= now_ps() && chance(b_valid_pct)) begin
            bvalid  = 1'b1;
            bresp   = bq_error[head] ? 2'b10 : 2'b00;
            bq_head = bq_head + 1;
        end
    endfunction

endmodule
