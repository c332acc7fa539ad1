// ============================================================================
// switch_tb.v
// Pipe clock switchover at random source phases
// ============================================================================

`timescale 1ns/1ps

module switch_tb;

    // ------------------------------------------------------------------------
    // Limits
    // ------------------------------------------------------------------------

    localparam real MIN_PULSE_NS    = 0.5;
    localparam real FINISH_NS       = 13.333;
    localparam real A_HALF_NS       = 0.5;
    localparam real B_HIGH_NS       = 0.833;
    localparam real B_LOW_NS        = 0.834;
    localparam real B_PERIOD_NS     = 1.667;
    localparam real EPSILON_NS      = 0.0005;
    localparam integer A_PERIOD_PS  = 1000;
    localparam integer B_PERIOD_PS  = 1667;
    localparam integer STEPS        = 8;
    localparam integer CELLS        = STEPS * STEPS;
    localparam integer PASSES       = 4;
    localparam integer REPORT_LIMIT = 10;

    // ------------------------------------------------------------------------
    // Sources
    // ------------------------------------------------------------------------

    reg      pll_a;
    reg      pll_b;
    reg      run_a;
    reg      run_b;
    real     shift_a_ns;
    real     shift_b_ns;
    real     low_a_ns;
    real     low_b_ns;
    realtime rise_a;
    realtime fall_a;
    realtime rise_b;
    realtime fall_b;

    // A shift delays every later edge of the source, taken in its next low phase
    initial begin
        pll_a  = 1'b0;
        rise_a = -1.0;
        fall_a = -1.0;
        #0.237;
        forever begin
            if (run_a) begin
                rise_a = $realtime;
                pll_a  = 1'b1;
                #(A_HALF_NS);
                fall_a     = $realtime;
                pll_a      = 1'b0;
                low_a_ns   = A_HALF_NS + shift_a_ns;
                shift_a_ns = 0.0;
                #(low_a_ns);
            end else begin
                #(A_HALF_NS);
            end
        end
    end

    initial begin
        pll_b  = 1'b0;
        rise_b = -1.0;
        fall_b = -1.0;
        #0.611;
        forever begin
            if (run_b) begin
                rise_b = $realtime;
                pll_b  = 1'b1;
                #(B_HIGH_NS);
                fall_b     = $realtime;
                pll_b      = 1'b0;
                low_b_ns   = B_LOW_NS + shift_b_ns;
                shift_b_ns = 0.0;
                #(low_b_ns);
            end else begin
                #(B_LOW_NS);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg  pipe_rst_n;
    reg  clksel;
    wire pipe_clk;
    wire pipe_rst_n_s;
    wire pipe_rst_seen;
    wire sel_a;
    wire sel_b;

    clock_pipe u_clk_pipe (
        .pll_a         (pll_a),
        .pll_b         (pll_b),
        .scan_clk      (1'b0),
        .scan_mode     (1'b0),
        .pipe_rst_n    (pipe_rst_n),
        .clksel        (clksel),
        .pipe_hold     (1'b0),
        .pipe_clk      (pipe_clk),
        .pipe_rst_n_s  (pipe_rst_n_s),
        .pipe_rst_seen (pipe_rst_seen),
        .sel_a         (sel_a),
        .sel_b         (sel_b)
    );

    // ------------------------------------------------------------------------
    // Pulse and source checks
    // ------------------------------------------------------------------------

    integer  errors;
    integer  edges;
    realtime last_edge;
    realtime min_high;
    realtime min_low;

    // Switch in progress: target 0 = pll_a, 1 = pll_b
    reg      pending;
    reg      finished;
    reg      target;
    realtime request_time;
    reg      rise_from_target;
    realtime latency;
    realtime max_latency [0:1];

    // Error kinds: 0 pulse width, 1 source edges, 2 switch time, 3 stopped source, 4 phase cover
    integer kind_errors [0:4];

    task report;
        input integer     kind;
        input [8*72-1:0] message;
        begin
            errors            = errors + 1;
            kind_errors[kind] = kind_errors[kind] + 1;
            if (kind_errors[kind] <= REPORT_LIMIT)
                $display("ERROR %0.3f ns: %0s", $realtime, message);
        end
    endtask

    initial begin
        errors         = 0;
        kind_errors[0] = 0;
        kind_errors[1] = 0;
        kind_errors[2] = 0;
        kind_errors[3] = 0;
        kind_errors[4] = 0;
        edges          = 0;
        last_edge      = -1.0;
        min_high       = 1.0e9;
        min_low        = 1.0e9;
        pending        = 1'b0;
        finished       = 1'b0;
        target         = 1'b0;
        max_latency[0] = 0.0;
        max_latency[1] = 0.0;
    end

    // The first change after time zero leaves the unknown level
    always @(pipe_clk) begin
        if ($realtime == 0.0) begin
            last_edge = -1.0;
        end else if (pipe_clk === 1'b1 || pipe_clk === 1'b0) begin
            edges = edges + 1;

            // Pulse width
            if (last_edge >= 0.0) begin
                if (pipe_clk && $realtime - last_edge < min_low)
                    min_low = $realtime - last_edge;
                if (!pipe_clk && $realtime - last_edge < min_high)
                    min_high = $realtime - last_edge;
                if ($realtime - last_edge < MIN_PULSE_NS - EPSILON_NS)
                    report(0, "pipe_clk pulse shorter than 500 ps");
            end
            last_edge = $realtime;

            // Every edge comes from a source edge
            if (pipe_clk && rise_a != $realtime && rise_b != $realtime)
                report(1, "pipe_clk rises with no source rising");
            if (!pipe_clk && fall_a != $realtime && fall_b != $realtime)
                report(1, "pipe_clk falls with no source falling");

            // Completion: first full high pulse of the new source
            if (pending && !finished) begin
                if (pipe_clk)
                    rise_from_target = target ? (rise_b == $realtime) : (rise_a == $realtime);
                else if (rise_from_target && (target ? (fall_b == $realtime) : (fall_a == $realtime))) begin
                    finished = 1'b1;
                    latency  = $realtime - request_time;
                    if (latency > max_latency[target])
                        max_latency[target] = latency;
                    if (latency > FINISH_NS + EPSILON_NS)
                        report(2, "switch finished later than 8 pll_b cycles");
                end
            end else if (pending && finished) begin
                if (pipe_clk && (target ? (rise_b != $realtime) : (rise_a != $realtime)))
                    report(1, "pipe_clk rises off the selected source");
                if (!pipe_clk && (target ? (fall_b != $realtime) : (fall_a != $realtime)))
                    report(1, "pipe_clk falls off the selected source");
            end
        end else begin
            report(1, "pipe_clk unknown");
        end
    end

    // ------------------------------------------------------------------------
    // Phase of the CLKSEL change
    // ------------------------------------------------------------------------

    // Cell = new source step * STEPS + old source step, one table per target
    integer cell_hits [0:2*CELLS-1];
    integer order [0:CELLS-1];
    integer switches [0:1];
    integer covered [0:1];

    function integer to_ps;
        input real time_ns;
        begin
            to_ps = $rtoi(time_ns * 1000.0 + 0.5);
        end
    endfunction

    // Random offset inside one step of a period, 1 ps clear of its ends
    function integer offset_in_step;
        input integer step;
        input integer period_ps;
        begin
            offset_in_step = $urandom_range((step + 1) * period_ps / STEPS - 1, step * period_ps / STEPS + 1);
        end
    endfunction

    // The cell is measured at the change, not taken from the request
    task note_phase;
        input source;
        integer old_step;
        integer new_step;
        begin
            old_step = to_ps($realtime - (source ? rise_a : rise_b)) * STEPS / (source ? A_PERIOD_PS : B_PERIOD_PS);
            new_step = to_ps($realtime - (source ? rise_b : rise_a)) * STEPS / (source ? B_PERIOD_PS : A_PERIOD_PS);
            switches[source] = switches[source] + 1;
            if (old_step < STEPS && new_step < STEPS)
                cell_hits[source * CELLS + new_step * STEPS + old_step] =
                    cell_hits[source * CELLS + new_step * STEPS + old_step] + 1;
        end
    endtask

    task shuffle_order;
        integer j;
        integer k;
        integer swap;
        begin
            for (j = 0; j < CELLS; j = j + 1)
                order[j] = j;
            for (j = CELLS - 1; j > 0; j = j - 1) begin
                k        = $urandom_range(j, 0);
                swap     = order[j];
                order[j] = order[k];
                order[k] = swap;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer seed;
    integer i;
    integer pass;
    integer edges_before;
    integer order_ab [0:CELLS-1];

    task random_wait;
        input integer low_ps;
        input integer high_ps;
        begin
            #(($urandom_range(high_ps, low_ps)) / 1000.0);
        end
    endtask

    task start_request;
        input source;
        begin
            pending          = 1'b1;
            finished         = 1'b0;
            target           = source;
            rise_from_target = 1'b0;
            request_time     = $realtime;
        end
    endtask

    // Request a switch in one phase cell and wait until it finishes or clearly
    // cannot. The new source is shifted so that its last rise falls the chosen
    // offset before the change. The shift takes effect within three of its
    // periods, so the change is placed at least four of them after the shift.
    task switch_to;
        input         source;
        input integer chosen;
        integer old_period_ps;
        integer new_period_ps;
        integer old_offset_ps;
        integer new_offset_ps;
        integer request_ps;
        integer shift_ps;
        begin
            old_period_ps = source ? A_PERIOD_PS : B_PERIOD_PS;
            new_period_ps = source ? B_PERIOD_PS : A_PERIOD_PS;
            old_offset_ps = offset_in_step(chosen % STEPS, old_period_ps);
            new_offset_ps = offset_in_step(chosen / STEPS, new_period_ps);

            if (source)
                @(posedge pll_a);
            else
                @(posedge pll_b);
            request_ps = to_ps($realtime) + (source ? 7 : 3) * old_period_ps + old_offset_ps;
            shift_ps   = (request_ps - new_offset_ps - to_ps(source ? rise_b : rise_a)) % new_period_ps;
            if (source)
                shift_b_ns = shift_ps / 1000.0;
            else
                shift_a_ns = shift_ps / 1000.0;
            #((request_ps - to_ps($realtime)) / 1000.0);

            note_phase(source);
            start_request(source);
            clksel = source;
            #(FINISH_NS + 2.0 * B_PERIOD_NS);
            if (!finished)
                report(2, "switch did not finish");
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("seed                %0d", seed);
        i           = $urandom(seed);
        switches[0] = 0;
        switches[1] = 0;
        for (i = 0; i < 2 * CELLS; i = i + 1)
            cell_hits[i] = 0;
        shift_a_ns  = 0.0;
        shift_b_ns  = 0.0;
        run_a       = 1'b1;
        run_b       = 1'b1;
        clksel      = 1'b0;
        pipe_rst_n  = 1'b0;

        // Reset with both sources running: pll_a comes up
        #40.0;
        start_request(1'b0);
        pipe_rst_n = 1'b1;
        #(FINISH_NS + 2.0 * B_PERIOD_NS);
        if (!finished)
            report(2, "pll_a not running after reset");
        if (pipe_rst_n_s !== 1'b1)
            report(3, "pipe domain still in reset");

        // Both directions in every phase cell, in a new random order each pass
        for (pass = 0; pass < PASSES; pass = pass + 1) begin
            shuffle_order;
            for (i = 0; i < CELLS; i = i + 1)
                order_ab[i] = order[i];
            shuffle_order;
            for (i = 0; i < CELLS; i = i + 1) begin
                random_wait(1000, 20000);
                switch_to(1'b1, order_ab[i]);
                random_wait(1000, 20000);
                switch_to(1'b0, order[i]);
            end
        end

        // Stopped source: the switch waits and the reset recovers it
        random_wait(1000, 9000);
        run_a = 1'b0;
        #5.0;
        start_request(1'b1);
        clksel       = 1'b1;
        edges_before = edges;
        #100.0;
        if (edges != edges_before || finished)
            report(3, "switch away from a stopped source completed");
        if (sel_a !== 1'b1 || sel_b !== 1'b0)
            report(3, "enables moved while the old source was stopped");

        random_wait(0, 2000);
        pipe_rst_n = 1'b0;
        #1.0;
        if (sel_a !== 1'b0 || sel_b !== 1'b0)
            report(3, "reset did not clear the switch enables");
        random_wait(39000, 41000);
        rise_from_target = 1'b0;
        request_time     = $realtime;
        pipe_rst_n       = 1'b1;
        #(FINISH_NS + 2.0 * B_PERIOD_NS);
        if (!finished)
            report(3, "pll_b not running after reset");
        if (pipe_rst_seen !== 1'b0 || pipe_rst_n_s !== 1'b1)
            report(3, "pipe domain did not leave reset on pll_b");

        // pll_a back, then return to it
        run_a = 1'b1;
        #20.0;
        switch_to(1'b0, $urandom_range(CELLS - 1, 0));
        switch_to(1'b1, $urandom_range(CELLS - 1, 0));

        // Phase cover
        covered[0] = 0;
        covered[1] = 0;
        for (i = 0; i < 2 * CELLS; i = i + 1)
            if (cell_hits[i] != 0)
                covered[i / CELLS] = covered[i / CELLS] + 1;
        if (covered[0] != CELLS || covered[1] != CELLS)
            report(4, "a phase cell was never hit");

        $display("switches            %0d pll_a to pll_b, %0d pll_b to pll_a",
                 switches[1], switches[0]);
        $display("phase cells         %0d of %0d to pll_b, %0d of %0d to pll_a (%0d x %0d steps of the two periods)",
                 covered[1], CELLS, covered[0], CELLS, STEPS, STEPS);
        $display("shortest high pulse %0.3f ns, limit %0.3f ns (half period of pll_a)", min_high, MIN_PULSE_NS);
        $display("shortest low pulse  %0.3f ns, limit %0.3f ns", min_low, MIN_PULSE_NS);
        $display("longest switch      %0.3f ns to pll_b (%0.2f pll_b cycles), %0.3f ns to pll_a (%0.2f), limit %0.3f ns (8 pll_b cycles)",
                 max_latency[1], max_latency[1] / B_PERIOD_NS, max_latency[0], max_latency[0] / B_PERIOD_NS, FINISH_NS);
        $display("errors              %0d pulse width, %0d source edges, %0d switch time, %0d stopped source, %0d phase cover",
                 kind_errors[0], kind_errors[1], kind_errors[2], kind_errors[3], kind_errors[4]);
        if (errors == 0)
            $display("SWITCH PASS");
        else
            $display("SWITCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
