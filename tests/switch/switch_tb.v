// ============================================================================
// switch_tb.v
// Pipe clock switchover, stopped sources and resets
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
    localparam real PCLK_HALF_NS    = 5.0;
    localparam real PCLK_PERIOD_NS  = 10.0;
    localparam real RESET_NS        = 40.0;
    localparam real FORCE_LEVEL_NS  = 20.0;
    localparam real EPSILON_NS      = 0.0005;
    localparam integer A_PERIOD_PS  = 1000;
    localparam integer B_PERIOD_PS  = 1667;
    localparam integer STEPS        = 8;
    localparam integer CELLS        = STEPS * STEPS;
    localparam integer PASSES       = 4;
    localparam integer STOPS        = 8;
    localparam integer RESET_PASSES = 2;
    localparam integer REPORT_LIMIT = 10;

    // After pipe_rst_n rises the force holds both branches low until its pclk
    // stages release, three pclk cycles at most, so pll_a comes back within
    // that and eight pll_b cycles.
    localparam real COME_UP_NS = 3.0 * PCLK_PERIOD_NS + FINISH_NS;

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

    // A shift delays every later edge of the source, taken in its next low
    // phase. Clearing run stops the source at the end of its period, and
    // stop_source cuts a period short, so that the source can stop high.
    initial begin
        pll_a  = 1'b0;
        rise_a = -1.0;
        fall_a = -1.0;
        #0.237;
        forever begin : period_a
            if (run_a) begin
                if (!pll_a) begin
                    rise_a = $realtime;
                    pll_a  = 1'b1;
                end
                #(A_HALF_NS);
                fall_a     = $realtime;
                pll_a      = 1'b0;
                low_a_ns   = A_HALF_NS + shift_a_ns;
                shift_a_ns = 0.0;
                #(low_a_ns);
            end else begin
                @(posedge run_a);
            end
        end
    end

    initial begin
        pll_b  = 1'b0;
        rise_b = -1.0;
        fall_b = -1.0;
        #0.611;
        forever begin : period_b
            if (run_b) begin
                if (!pll_b) begin
                    rise_b = $realtime;
                    pll_b  = 1'b1;
                end
                #(B_HIGH_NS);
                fall_b     = $realtime;
                pll_b      = 1'b0;
                low_b_ns   = B_LOW_NS + shift_b_ns;
                shift_b_ns = 0.0;
                #(low_b_ns);
            end else begin
                @(posedge run_b);
            end
        end
    end

    function real last_edge_of;
        input source;
        begin
            if (source)
                last_edge_of = rise_b > fall_b ? rise_b : fall_b;
            else
                last_edge_of = rise_a > fall_a ? rise_a : fall_a;
        end
    endfunction

    // pclk starts at a random phase once the seed is set
    reg  pclk;
    reg  pclk_on;
    real pclk_offset_ns;

    initial begin
        pclk = 1'b0;
        wait (pclk_on === 1'b1);
        #(pclk_offset_ns);
        forever begin
            pclk = 1'b1;
            #(PCLK_HALF_NS);
            pclk = 1'b0;
            #(PCLK_HALF_NS);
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
        .pclk          (pclk),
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
    // CLKSEL register
    // ------------------------------------------------------------------------

    // As in the register file, pipe_rst_n clears CLKSEL through a pclk reset
    // synchronizer, which takes writes again two pclk cycles after the
    // release. An APB write (setup and access cycle) lands two edges after it
    // starts, so the earliest write after a reset lands on the fourth pclk
    // edge after pipe_rst_n rises.
    reg clksel_stage1;
    reg clksel_ready;

    always @(posedge pclk or negedge pipe_rst_n) begin
        if (!pipe_rst_n) begin
            clksel_stage1 <= 1'b0;
            clksel_ready  <= 1'b0;
        end else begin
            clksel_stage1 <= 1'b1;
            clksel_ready  <= clksel_stage1;
        end
    end

    always @(posedge pclk)
        if (!clksel_ready)
            clksel <= 1'b0;

    // ------------------------------------------------------------------------
    // Errors
    // ------------------------------------------------------------------------

    // Error kinds: 0 pulse width, 1 source edges, 2 switch time, 3 stopped
    // source, 4 phase cover, 5 reset come-up, 6 recovery, 7 forced level,
    // 8 force timing
    localparam integer KINDS = 9;

    // Case groups: 0 start, 1 phases, 2 recovery, 3 stophigh, 4 resetphase
    localparam integer GROUPS = 5;

    integer errors;
    integer kind_errors [0:KINDS-1];
    integer group_errors [0:GROUPS-1];
    integer group;
    integer k;

    task report;
        input integer     kind;
        input [8*72-1:0] message;
        begin
            errors              = errors + 1;
            kind_errors[kind]   = kind_errors[kind] + 1;
            group_errors[group] = group_errors[group] + 1;
            if (kind_errors[kind] <= REPORT_LIMIT)
                $display("ERROR %0.3f ns: %0s", $realtime, message);
        end
    endtask

    function [8*10-1:0] group_name;
        input integer index;
        begin
            case (index)
                0:       group_name = "start";
                1:       group_name = "phases";
                2:       group_name = "recovery";
                3:       group_name = "stophigh";
                default: group_name = "resetphase";
            endcase
        end
    endfunction

    initial begin
        errors = 0;
        group  = 0;
        for (k = 0; k < KINDS; k = k + 1)
            kind_errors[k] = 0;
        for (k = 0; k < GROUPS; k = k + 1)
            group_errors[k] = 0;
    end

    // ------------------------------------------------------------------------
    // Force checks
    // ------------------------------------------------------------------------

    // The force is set asynchronously to pll_a and pll_b, under a timing
    // exception that holds only if the gated clock is low or its source has
    // not moved for 20 ns. It must release while the gated clock is low.
    realtime force_rise_a;
    realtime force_rise_b;
    integer  force_sets;
    integer  force_sets_static;

    initial begin
        force_rise_a      = -1.0;
        force_rise_b      = -1.0;
        force_sets        = 0;
        force_sets_static = 0;
    end

    always @(posedge u_clk_pipe.u_switch.force_a) begin
        force_rise_a = $realtime;
        force_sets   = force_sets + 1;
        if (u_clk_pipe.u_switch.gclk_a !== 1'b0) begin
            if ($realtime - last_edge_of(1'b0) < FORCE_LEVEL_NS)
                report(8, "force_a set while gclk_a is high and pll_a runs");
            else
                force_sets_static = force_sets_static + 1;
        end
    end

    always @(posedge u_clk_pipe.u_switch.force_b) begin
        force_rise_b = $realtime;
        force_sets   = force_sets + 1;
        if (u_clk_pipe.u_switch.gclk_b !== 1'b0) begin
            if ($realtime - last_edge_of(1'b1) < FORCE_LEVEL_NS)
                report(8, "force_b set while gclk_b is high and pll_b runs");
            else
                force_sets_static = force_sets_static + 1;
        end
    end

    always @(negedge u_clk_pipe.u_switch.force_a)
        if (u_clk_pipe.u_switch.gclk_a !== 1'b0)
            report(8, "force_a released while gclk_a is high");

    always @(negedge u_clk_pipe.u_switch.force_b)
        if (u_clk_pipe.u_switch.gclk_b !== 1'b0)
            report(8, "force_b released while gclk_b is high");

    // ------------------------------------------------------------------------
    // Pulse and source checks
    // ------------------------------------------------------------------------

    integer  edges;
    integer  forced_levels;
    realtime last_edge;
    realtime width;
    reg      forced;
    reg      pulse_in_reset;

    // Shortest pulses: index 0 out of reset, 1 in reset
    realtime min_high [0:1];
    realtime min_low [0:1];
    realtime min_forced;

    // Request in progress: target 0 = pll_a, 1 = pll_b
    reg      pending;
    reg      finished;
    reg      target;
    realtime request_time;
    reg      rise_from_target;
    realtime latency;

    initial begin
        edges          = 0;
        forced_levels  = 0;
        last_edge      = -1.0;
        pulse_in_reset = 1'b0;
        min_high[0]    = 1.0e9;
        min_high[1]    = 1.0e9;
        min_low[0]     = 1.0e9;
        min_low[1]     = 1.0e9;
        min_forced     = 1.0e9;
        pending        = 1'b0;
        finished       = 1'b0;
        target         = 1'b0;
    end

    // A pulse counts as in reset if pipe_rst_n or the pipe domain's reset is
    // asserted at any time during it
    always @(negedge pipe_rst_n or negedge pipe_rst_n_s)
        pulse_in_reset = 1'b1;

    // The first change after time zero leaves the unknown level
    always @(pipe_clk) begin
        if ($realtime == 0.0) begin
            last_edge = -1.0;
        end else if (pipe_clk === 1'b1 || pipe_clk === 1'b0) begin
            edges  = edges + 1;
            width  = $realtime - last_edge;
            forced = !pipe_clk && (force_rise_a == $realtime || force_rise_b == $realtime);

            // Pulse width
            if (last_edge >= 0.0) begin
                if (pipe_clk && width < min_low[pulse_in_reset])
                    min_low[pulse_in_reset] = width;
                if (!pipe_clk && width < min_high[pulse_in_reset])
                    min_high[pulse_in_reset] = width;
                if (width < MIN_PULSE_NS - EPSILON_NS)
                    report(0, "pipe_clk pulse shorter than 500 ps");
            end

            // Every edge comes from a source edge, or is a force ending a held level
            if (forced) begin
                forced_levels = forced_levels + 1;
                if (width < min_forced)
                    min_forced = width;
                if (width < FORCE_LEVEL_NS)
                    report(7, "force ended a pipe_clk level shorter than 20 ns");
            end else begin
                if (pipe_clk && rise_a != $realtime && rise_b != $realtime)
                    report(1, "pipe_clk rises with no source rising");
                if (!pipe_clk && fall_a != $realtime && fall_b != $realtime)
                    report(1, "pipe_clk falls with no source falling");
            end

            // Completion: first full high pulse of the new source
            if (pending && !finished) begin
                if (pipe_clk)
                    rise_from_target = target ? (rise_b == $realtime) : (rise_a == $realtime);
                else if (rise_from_target && (target ? (fall_b == $realtime) : (fall_a == $realtime))) begin
                    finished = 1'b1;
                    latency  = $realtime - request_time;
                end
            end else if (pending && finished && !forced) begin
                if (pipe_clk && (target ? (rise_b != $realtime) : (rise_a != $realtime)))
                    report(1, "pipe_clk rises off the selected source");
                if (!pipe_clk && (target ? (fall_b != $realtime) : (fall_a != $realtime)))
                    report(1, "pipe_clk falls off the selected source");
            end

            last_edge      = $realtime;
            pulse_in_reset = !pipe_rst_n || !pipe_rst_n_s;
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
        input integer steps;
        input integer period_ps;
        begin
            offset_in_step = $urandom_range((step + 1) * period_ps / steps - 1, step * period_ps / steps + 1);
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
        integer m;
        integer swap;
        begin
            for (j = 0; j < CELLS; j = j + 1)
                order[j] = j;
            for (j = CELLS - 1; j > 0; j = j - 1) begin
                m        = $urandom_range(j, 0);
                swap     = order[j];
                order[j] = order[m];
                order[m] = swap;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    realtime max_latency [0:1];
    realtime max_come_up;
    realtime max_recovery [0:1];
    integer  come_ups;
    integer  recoveries [0:1];

    initial begin
        max_latency[0]  = 0.0;
        max_latency[1]  = 0.0;
        max_come_up     = 0.0;
        max_recovery[0] = 0.0;
        max_recovery[1] = 0.0;
        come_ups        = 0;
        recoveries[0]   = 0;
        recoveries[1]   = 0;
    end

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

    // APB write of CLKSEL, started now. The select reaches the switch when
    // the register takes it.
    task write_clksel;
        input value;
        begin
            @(posedge pclk);
            @(posedge pclk);
            if (clksel_ready) begin
                clksel <= value;
                start_request(value);
            end else begin
                report(6, "CLKSEL write while the register is held in reset");
            end
        end
    endtask

    // Wait out the bound with some margin, then judge the request
    task expect_finished;
        input real        bound_ns;
        input integer     kind;
        input [8*72-1:0] message;
        begin
            #(bound_ns + 2.0 * B_PERIOD_NS);
            if (!finished)
                report(kind, message);
            else if (latency > bound_ns + EPSILON_NS)
                report(kind, "pipe_clk ran from the new source later than its bound");
        end
    endtask

    // pipe_rst_n rises, and pll_a, which the reset of CLKSEL selects, comes up
    task come_up;
        begin
            pipe_rst_n = 1'b1;
            start_request(1'b0);
            expect_finished(COME_UP_NS, 5, "pll_a not running after reset");
            come_ups = come_ups + 1;
            if (finished && latency > max_come_up)
                max_come_up = latency;
            if (pipe_rst_n_s !== 1'b1)
                report(5, "pipe domain still in reset");
        end
    endtask

    // ------------------------------------------------------------------------
    // Switches at a chosen phase
    // ------------------------------------------------------------------------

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
            old_offset_ps = offset_in_step(chosen % STEPS, STEPS, old_period_ps);
            new_offset_ps = offset_in_step(chosen / STEPS, STEPS, new_period_ps);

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
            expect_finished(FINISH_NS, 2, "switch did not finish");
            if (finished && latency > max_latency[source])
                max_latency[source] = latency;
        end
    endtask

    // ------------------------------------------------------------------------
    // Stopped source
    // ------------------------------------------------------------------------

    // Stop a source at a random point of its high or low phase
    task stop_source;
        input source;
        input high;
        begin
            if (source) begin
                if (high)
                    @(posedge pll_b);
                else
                    @(negedge pll_b);
                random_wait(1, high ? 832 : 833);
                run_b = 1'b0;
                disable period_b;
            end else begin
                if (high)
                    @(posedge pll_a);
                else
                    @(negedge pll_a);
                random_wait(1, 499);
                run_a = 1'b0;
                disable period_a;
            end
        end
    endtask

    // The selected source stops, pipe_rst_n is pulsed at its minimum length,
    // CLKSEL selects the running source as early as software can, and
    // pipe_clk must run from it. A level held high by the stopped source must
    // be ended by the force, no other edge may appear in reset, and the
    // stopped source must be usable again once it runs.
    task stop_and_recover;
        input stopped;
        input high;
        integer edges_before;
        integer forced_before;
        begin
            if (target != stopped || !finished)
                switch_to(stopped, $urandom_range(CELLS - 1, 0));
            random_wait(1000, 20000);
            stop_source(stopped, high);

            random_wait(0, 30000);
            edges_before  = edges;
            forced_before = forced_levels;
            pipe_rst_n    = 1'b0;
            #(RESET_NS);
            if (pipe_clk !== 1'b0)
                report(6, "pipe_clk still high at the end of the reset");
            if (forced_levels - forced_before != (high ? 1 : 0) || edges - edges_before != (high ? 1 : 0))
                report(6, "pipe_clk edges in reset other than the force ending a held level");

            // pll_a stopped: CLKSEL selects pll_b at the earliest write
            if (!stopped) begin
                pipe_rst_n = 1'b1;
                pending    = 1'b0;
                wait (clksel_ready);
                write_clksel(1'b1);
                expect_finished(FINISH_NS, 6, "pll_b not running after the CLKSEL write");
                recoveries[1] = recoveries[1] + 1;
                if (finished && latency > max_recovery[1])
                    max_recovery[1] = latency;

            // pll_b stopped: the reset value of CLKSEL already selects pll_a
            end else begin
                come_up;
                recoveries[0] = recoveries[0] + 1;
                if (finished && latency > max_recovery[0])
                    max_recovery[0] = latency;
            end
            if (pipe_rst_n_s !== 1'b1 || pipe_rst_seen !== 1'b0)
                report(6, "pipe domain did not leave reset on the running source");

            // The stopped source runs again and the switch returns to it
            if (stopped)
                run_b = 1'b1;
            else
                run_a = 1'b1;
            random_wait(10000, 30000);
            switch_to(stopped, $urandom_range(CELLS - 1, 0));
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset at a chosen phase
    // ------------------------------------------------------------------------

    // One reset in each of 64 cells of the running source's period a pass
    integer reset_hits [0:2*CELLS-1];
    integer resets [0:1];
    integer reset_covered [0:1];

    task reset_at_phase;
        input         source;
        input integer chosen;
        integer period_ps;
        integer measured;
        begin
            period_ps = source ? B_PERIOD_PS : A_PERIOD_PS;
            if (target != source || !finished)
                switch_to(source, $urandom_range(CELLS - 1, 0));
            random_wait(1000, 20000);
            if (source)
                @(posedge pll_b);
            else
                @(posedge pll_a);
            #(offset_in_step(chosen, CELLS, period_ps) / 1000.0);

            measured = to_ps($realtime - (source ? rise_b : rise_a)) * CELLS / period_ps;
            resets[source] = resets[source] + 1;
            if (measured < CELLS)
                reset_hits[source * CELLS + measured] = reset_hits[source * CELLS + measured] + 1;

            pipe_rst_n = 1'b0;
            #(RESET_NS);
            come_up;
            if (source) begin
                write_clksel(1'b1);
                expect_finished(FINISH_NS, 2, "switch to pll_b after reset did not finish");
                if (finished && latency > max_latency[1])
                    max_latency[1] = latency;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer     seed;
    integer     i;
    integer     pass;
    integer     source;
    integer     edges_before;
    integer     order_ab [0:CELLS-1];
    reg [8*16-1:0] case_name;
    reg         run_phases;
    reg         run_recovery;
    reg         run_stophigh;
    reg         run_resetphase;

    task print_pulse;
        input [8*34-1:0] name;
        input real       width_ns;
        begin
            if (width_ns < 1.0e8)
                $display("%0s %0.3f ns", name, width_ns);
            else
                $display("%0s none", name);
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("case=%s", case_name))
            case_name = "all";
        run_phases     = case_name == "all" || case_name == "phases";
        run_recovery   = case_name == "all" || case_name == "recovery";
        run_stophigh   = case_name == "all" || case_name == "stophigh";
        run_resetphase = case_name == "all" || case_name == "resetphase";
        $display("seed                %0d", seed);
        $display("case                %0s", case_name);
        if (!(run_phases || run_recovery || run_stophigh || run_resetphase)) begin
            $display("SWITCH FAIL unknown case %0s", case_name);
            $finish;
        end

        i              = $urandom(seed);
        pclk_offset_ns = $urandom_range(9999, 1) / 1000.0;
        pclk_on        = 1'b1;
        switches[0]    = 0;
        switches[1]    = 0;
        resets[0]      = 0;
        resets[1]      = 0;
        for (i = 0; i < 2 * CELLS; i = i + 1) begin
            cell_hits[i]  = 0;
            reset_hits[i] = 0;
        end
        shift_a_ns  = 0.0;
        shift_b_ns  = 0.0;
        run_a       = 1'b1;
        run_b       = 1'b1;
        clksel      = 1'b0;
        pipe_rst_n  = 1'b0;

        // Reset with both sources running: pll_a comes up
        #(RESET_NS);
        come_up;

        // Both directions in every phase cell, in a new random order each pass
        if (run_phases) begin
            group = 1;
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
        end

        if (run_recovery) begin
            group = 2;
            if (target != 1'b0 || !finished)
                switch_to(1'b0, $urandom_range(CELLS - 1, 0));

            // A switch away from a stopped source waits, and pipe_rst_n with
            // a CLKSEL write recovers it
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
            random_wait(40000, 41000);
            pipe_rst_n = 1'b1;
            pending    = 1'b0;
            wait (clksel_ready);
            write_clksel(1'b1);
            expect_finished(FINISH_NS, 3, "pll_b not running after reset and CLKSEL write");
            if (pipe_rst_seen !== 1'b0 || pipe_rst_n_s !== 1'b1)
                report(3, "pipe domain did not leave reset on pll_b");

            // pll_a back, then return to it
            run_a = 1'b1;
            #20.0;
            switch_to(1'b0, $urandom_range(CELLS - 1, 0));
            switch_to(1'b1, $urandom_range(CELLS - 1, 0));

            // Sources that stop low
            for (i = 0; i < STOPS; i = i + 1) begin
                stop_and_recover(1'b0, 1'b0);
                stop_and_recover(1'b1, 1'b0);
            end
        end

        // Sources that stop high
        if (run_stophigh) begin
            group = 3;
            for (i = 0; i < STOPS; i = i + 1) begin
                stop_and_recover(1'b0, 1'b1);
                stop_and_recover(1'b1, 1'b1);
            end
        end

        // Resets at every phase of each running source
        if (run_resetphase) begin
            group = 4;
            for (source = 0; source < 2; source = source + 1) begin
                for (pass = 0; pass < RESET_PASSES; pass = pass + 1) begin
                    shuffle_order;
                    for (i = 0; i < CELLS; i = i + 1)
                        reset_at_phase(source, order[i]);
                end
            end
        end

        // Phase cover
        covered[0]       = 0;
        covered[1]       = 0;
        reset_covered[0] = 0;
        reset_covered[1] = 0;
        for (i = 0; i < 2 * CELLS; i = i + 1) begin
            if (cell_hits[i] != 0)
                covered[i / CELLS] = covered[i / CELLS] + 1;
            if (reset_hits[i] != 0)
                reset_covered[i / CELLS] = reset_covered[i / CELLS] + 1;
        end
        if (run_phases && (covered[0] != CELLS || covered[1] != CELLS)) begin
            group = 1;
            report(4, "a phase cell was never hit");
        end
        if (run_resetphase && (reset_covered[0] != CELLS || reset_covered[1] != CELLS)) begin
            group = 4;
            report(4, "a reset phase cell was never hit");
        end

        // Summary
        $display("switches            %0d pll_a to pll_b, %0d pll_b to pll_a",
                 switches[1], switches[0]);
        if (run_phases)
            $display("phase cells         %0d of %0d to pll_b, %0d of %0d to pll_a (%0d x %0d steps of the two periods)",
                     covered[1], CELLS, covered[0], CELLS, STEPS, STEPS);
        if (run_resetphase)
            $display("reset phases        %0d at pll_a (%0d of %0d cells), %0d at pll_b (%0d of %0d cells), %0.0f ns each",
                     resets[0], reset_covered[0], CELLS, resets[1], reset_covered[1], CELLS, RESET_NS);
        print_pulse("shortest high pulse out of reset", min_high[0]);
        print_pulse("shortest low pulse  out of reset", min_low[0]);
        print_pulse("shortest high pulse in reset    ", min_high[1]);
        print_pulse("shortest low pulse  in reset    ", min_low[1]);
        $display("pulse limit         %0.3f ns (half period of pll_a)", MIN_PULSE_NS);
        $display("longest switch      %0.3f ns to pll_b (%0.2f pll_b cycles), %0.3f ns to pll_a (%0.2f), limit %0.3f ns (8 pll_b cycles)",
                 max_latency[1], max_latency[1] / B_PERIOD_NS, max_latency[0], max_latency[0] / B_PERIOD_NS, FINISH_NS);
        $display("longest come-up     %0.3f ns after pipe_rst_n rises, %0d come-ups, limit %0.3f ns (3 pclk and 8 pll_b cycles)",
                 max_come_up, come_ups, COME_UP_NS);
        if (run_recovery || run_stophigh) begin
            $display("recovery to pll_b   %0d with pll_a stopped, longest %0.3f ns (%0.2f pll_b cycles) after the CLKSEL write, limit %0.3f ns",
                     recoveries[1], max_recovery[1], max_recovery[1] / B_PERIOD_NS, FINISH_NS);
            $display("recovery to pll_a   %0d with pll_b stopped, longest %0.3f ns after pipe_rst_n rises, limit %0.3f ns",
                     recoveries[0], max_recovery[0], COME_UP_NS);
        end
        if (forced_levels != 0)
            $display("forced levels       %0d, shortest %0.3f ns, limit %0.3f ns", forced_levels, min_forced, FORCE_LEVEL_NS);
        else
            $display("forced levels       none");
        $display("force sets          %0d, %0d of them on a gated clock held high by a stopped source",
                 force_sets, force_sets_static);
        $display("errors              %0d pulse width, %0d source edges, %0d switch time, %0d stopped source, %0d phase cover",
                 kind_errors[0], kind_errors[1], kind_errors[2], kind_errors[3], kind_errors[4]);
        $display("errors              %0d come-up, %0d recovery, %0d forced level, %0d force timing",
                 kind_errors[5], kind_errors[6], kind_errors[7], kind_errors[8]);

        // Verdict
        for (k = 0; k < GROUPS; k = k + 1)
            if (group_errors[k] != 0)
                $display("SWITCH FAIL %0s %0d errors", group_name(k), group_errors[k]);
        if (errors == 0)
            $display("SWITCH PASS");
        else
            $display("SWITCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
