// ============================================================================
// switch_netlist_tb.v
// Pipe clock switchover on the routed netlist with SDF
// ============================================================================

`timescale 1ns/1fs

module switch_netlist_tb;

    `include "insertion.vh"

    // ------------------------------------------------------------------------
    // Limits
    // ------------------------------------------------------------------------

    localparam real FINISH_NS       = 13.333;
    localparam real A_HALF_NS       = 0.5;
    localparam real A_PERIOD_NS     = 1.0;
    localparam real B_HIGH_NS       = 0.833;
    localparam real B_LOW_NS        = 0.834;
    localparam real B_PERIOD_NS     = 1.667;
    localparam real PCLK_HALF_NS    = 5.0;
    localparam real PCLK_PERIOD_NS  = 10.0;
    localparam real RESET_NS        = 40.0;
    localparam real STATIC_NS       = 20.0;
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

    // Request kinds, as node_check counts them
    localparam [1:0] SWITCH   = 2'd0;
    localparam [1:0] COME_UP  = 2'd1;
    localparam [1:0] RECOVERY = 2'd2;
    localparam [1:0] RESET    = 2'd3;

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
    // Netlist
    // ------------------------------------------------------------------------

    reg  pipe_rst_n;
    reg  clksel;
    wire switch_clk;
    wire pipe_clk;
    wire gclk_a;
    wire gclk_b;
    wire enable_a;
    wire enable_b;
    wire force_n_a;
    wire force_n_b;
    wire pipe_rst_n_s;
    wire pipe_rst_seen;

    dpu dut (
        .pll_a               (pll_a),
        .pll_b               (pll_b),
        .pclk                (pclk),
        .pipe_rst_n          (pipe_rst_n),
        .scan_clk            (1'b0),
        .scan_mode           (1'b0),
        .scan_en             (1'b0),
        .clksel              (clksel),
        .pipe_hold           (1'b0),
        .probe_switch_clk    (switch_clk),
        .probe_pipe_clk      (pipe_clk),
        .probe_gclk_a        (gclk_a),
        .probe_gclk_b        (gclk_b),
        .probe_enable_a      (enable_a),
        .probe_enable_b      (enable_b),
        .probe_force_n_a     (force_n_a),
        .probe_force_n_b     (force_n_b),
        .probe_pipe_rst_n_s  (pipe_rst_n_s),
        .probe_pipe_rst_seen (pipe_rst_seen)
    );

    initial
        $sdf_annotate("switch.sdf", dut);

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
    // Bench errors
    // ------------------------------------------------------------------------

    // Error kinds: 0 switch time, 1 stopped source and reset, 2 phase cover,
    // 3 come-up, 4 recovery, 5 force timing
    localparam integer KINDS = 6;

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
    // Checks at the switch output and at the pipe clock root
    // ------------------------------------------------------------------------

    reg        armed;
    reg [31:0] request;
    reg [1:0]  request_kind;
    reg        target;

    node_check #(
        .A_RISE_NS   (SWITCH_CLK_PLL_A_RISE_NS),
        .A_FALL_NS   (SWITCH_CLK_PLL_A_FALL_NS),
        .B_RISE_NS   (SWITCH_CLK_PLL_B_RISE_NS),
        .B_FALL_NS   (SWITCH_CLK_PLL_B_FALL_NS),
        .A_PERIOD_NS (A_PERIOD_NS),
        .B_PERIOD_NS (B_PERIOD_NS)
    ) u_switch_check (
        .node         (switch_clk),
        .pll_a        (pll_a),
        .pll_b        (pll_b),
        .force_n_a    (force_n_a),
        .force_n_b    (force_n_b),
        .pipe_rst_n   (pipe_rst_n),
        .pipe_rst_n_s (pipe_rst_n_s),
        .armed        (armed),
        .request      (request),
        .request_kind (request_kind),
        .target       (target),
        .tag          (group[2:0])
    );

    node_check #(
        .A_RISE_NS   (PIPE_CLK_PLL_A_RISE_NS),
        .A_FALL_NS   (PIPE_CLK_PLL_A_FALL_NS),
        .B_RISE_NS   (PIPE_CLK_PLL_B_RISE_NS),
        .B_FALL_NS   (PIPE_CLK_PLL_B_FALL_NS),
        .A_PERIOD_NS (A_PERIOD_NS),
        .B_PERIOD_NS (B_PERIOD_NS)
    ) u_root_check (
        .node         (pipe_clk),
        .pll_a        (pll_a),
        .pll_b        (pll_b),
        .force_n_a    (force_n_a),
        .force_n_b    (force_n_b),
        .pipe_rst_n   (pipe_rst_n),
        .pipe_rst_n_s (pipe_rst_n_s),
        .armed        (armed),
        .request      (request),
        .request_kind (request_kind),
        .target       (target),
        .tag          (group[2:0])
    );

    // ------------------------------------------------------------------------
    // Force checks
    // ------------------------------------------------------------------------

    // The force is set asynchronously to pll_a and pll_b, under a timing
    // exception that holds only if the gated clock is low or its source has
    // not moved for 20 ns. It must release while the gated clock is low. The
    // nets are seen at their drivers, a few picoseconds before the AND2 pins.
    integer force_sets;
    integer force_sets_static;

    initial begin
        force_sets        = 0;
        force_sets_static = 0;
    end

    always @(negedge force_n_a) begin
        if (armed) begin
            force_sets = force_sets + 1;
            if (gclk_a !== 1'b0) begin
                if ($realtime - last_edge_of(1'b0) < STATIC_NS)
                    report(5, "force_a set while gclk_a is high and pll_a runs");
                else
                    force_sets_static = force_sets_static + 1;
            end
        end
    end

    always @(negedge force_n_b) begin
        if (armed) begin
            force_sets = force_sets + 1;
            if (gclk_b !== 1'b0) begin
                if ($realtime - last_edge_of(1'b1) < STATIC_NS)
                    report(5, "force_b set while gclk_b is high and pll_b runs");
                else
                    force_sets_static = force_sets_static + 1;
            end
        end
    end

    always @(posedge force_n_a)
        if (armed && gclk_a !== 1'b0)
            report(5, "force_a released while gclk_a is high");

    always @(posedge force_n_b)
        if (armed && gclk_b !== 1'b0)
            report(5, "force_b released while gclk_b is high");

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

    integer come_ups;
    integer recoveries [0:1];

    initial begin
        come_ups      = 0;
        recoveries[0] = 0;
        recoveries[1] = 0;
    end

    task random_wait;
        input integer low_ps;
        input integer high_ps;
        begin
            #(($urandom_range(high_ps, low_ps)) / 1000.0);
        end
    endtask

    task new_request;
        input       source;
        input [1:0] kind;
        begin
            target       = source;
            request_kind = kind;
            request      = request + 1;
        end
    endtask

    function running_on;
        input source;
        begin
            running_on = target == source &&
                         u_switch_check.phase == u_switch_check.STEADY &&
                         u_root_check.phase == u_root_check.STEADY;
        end
    endfunction

    // APB write of CLKSEL, started now. The select reaches the switch when
    // the register takes it.
    task write_clksel;
        input       value;
        input [1:0] kind;
        begin
            @(posedge pclk);
            @(posedge pclk);
            if (clksel_ready) begin
                clksel <= value;
                new_request(value, kind);
            end else begin
                report(4, "CLKSEL write while the register is held in reset");
            end
        end
    endtask

    // Both nodes reach the new source within the bound, or the request has
    // clearly failed
    task expect_finished;
        input real        bound_ns;
        input integer     kind;
        input [8*72-1:0] message;
        begin
            #(bound_ns + 2.0 * B_PERIOD_NS);
            if (u_switch_check.phase != u_switch_check.STEADY || u_root_check.phase != u_root_check.STEADY)
                report(kind, message);
            else if (u_switch_check.latency > bound_ns + EPSILON_NS || u_root_check.latency > bound_ns + EPSILON_NS)
                report(kind, "pipe_clk ran from the new source later than its bound");
        end
    endtask

    // pipe_rst_n rises, and pll_a, which the reset of CLKSEL selects, comes up
    task come_up;
        begin
            pipe_rst_n = 1'b1;
            new_request(1'b0, COME_UP);
            expect_finished(COME_UP_NS, 3, "pll_a not running after reset");
            come_ups = come_ups + 1;
            if (pipe_rst_n_s !== 1'b1)
                report(3, "pipe domain still in reset");
        end
    endtask

    // A reset opens a window on both nodes
    task assert_reset;
        begin
            pipe_rst_n = 1'b0;
            new_request(target, RESET);
        end
    endtask

    // ------------------------------------------------------------------------
    // Switches at a chosen phase
    // ------------------------------------------------------------------------

    // Request a switch in one phase cell. The new source is shifted so that
    // its last rise falls the chosen offset before the change. The shift
    // takes effect within three of its periods, so the change is placed at
    // least four of them after the shift.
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
            new_request(source, SWITCH);
            clksel = source;
            expect_finished(FINISH_NS, 0, "switch did not finish");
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
    // pipe_clk must then run from it. A level held high by the stopped source
    // must be ended by the force, no other edge may appear in reset, and the
    // stopped source must be usable again once it runs.
    task stop_and_recover;
        input stopped;
        input high;
        integer edges_before;
        integer forced_before;
        begin
            if (!running_on(stopped))
                switch_to(stopped, $urandom_range(CELLS - 1, 0));
            random_wait(1000, 20000);
            stop_source(stopped, high);

            random_wait(0, 30000);
            edges_before  = u_root_check.edges;
            forced_before = u_root_check.forced_levels;
            assert_reset;
            #(RESET_NS);
            if (switch_clk !== 1'b0 || pipe_clk !== 1'b0)
                report(4, "pipe_clk still high at the end of the reset");
            if (u_root_check.forced_levels - forced_before != (high ? 1 : 0) ||
                u_root_check.edges - edges_before != (high ? 1 : 0))
                report(4, "pipe_clk edges in reset other than the force ending a held level");

            // pll_a stopped: CLKSEL selects pll_b at the earliest write
            if (!stopped) begin
                pipe_rst_n = 1'b1;
                wait (clksel_ready);
                write_clksel(1'b1, RECOVERY);
                expect_finished(FINISH_NS, 4, "pll_b not running after the CLKSEL write");
                recoveries[1] = recoveries[1] + 1;

            // pll_b stopped: the reset value of CLKSEL already selects pll_a
            end else begin
                come_up;
                recoveries[0] = recoveries[0] + 1;
            end
            if (pipe_rst_n_s !== 1'b1 || pipe_rst_seen !== 1'b0)
                report(4, "pipe domain did not leave reset on the running source");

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
            if (!running_on(source))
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

            assert_reset;
            #(RESET_NS);
            come_up;
            if (source) begin
                write_clksel(1'b1, SWITCH);
                expect_finished(FINISH_NS, 0, "switch to pll_b after reset did not finish");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------

    task print_pulse;
        input [8*12-1:0] name;
        input [8*26-1:0] what;
        input real       width_ns;
        input real       bound_ns;
        begin
            if (width_ns < 1.0e8)
                $display("%0s %0s %0.4f ns, bound %0.4f ns", name, what, width_ns, bound_ns);
            else
                $display("%0s %0s none", name, what);
        end
    endtask

    task summary;
        input [8*12-1:0] name;
        input integer    node;
        real high_bound;
        real low_bound;
        begin
            if (node) begin
                high_bound = u_root_check.reference_high - u_root_check.PULSE_TOLERANCE_NS;
                low_bound  = u_root_check.reference_low - u_root_check.PULSE_TOLERANCE_NS;
                $display("%0s steady state    pll_a high %0.4f low %0.4f ns, pll_b high %0.4f low %0.4f ns", name,
                         u_root_check.steady_high[0], u_root_check.steady_low[0],
                         u_root_check.steady_high[1], u_root_check.steady_low[1]);
                $display("%0s windows         %0d, bounds high %0.4f low %0.4f ns (steady state less %0.4f)", name,
                         u_root_check.windows, high_bound, low_bound, u_root_check.PULSE_TOLERANCE_NS);
                print_pulse(name, "shortest high out of reset", u_root_check.class_high[0], high_bound);
                print_pulse(name, "shortest low  out of reset", u_root_check.class_low[0], low_bound);
                print_pulse(name, "shortest high in reset    ", u_root_check.class_high[1], high_bound);
                print_pulse(name, "shortest low  in reset    ", u_root_check.class_low[1], low_bound);
                $display("%0s longest switch  %0.3f ns to pll_b (%0.2f pll_b cycles), %0.3f ns to pll_a (%0.2f), limit %0.3f ns", name,
                         u_root_check.max_latency[1], u_root_check.max_latency[1] / B_PERIOD_NS,
                         u_root_check.max_latency[0], u_root_check.max_latency[0] / B_PERIOD_NS, FINISH_NS);
                $display("%0s longest come-up %0.3f ns after pipe_rst_n rises, limit %0.3f ns", name,
                         u_root_check.max_latency[2], COME_UP_NS);
                $display("%0s recovery        %0.3f ns to pll_b after the CLKSEL write, limit %0.3f ns", name,
                         u_root_check.max_latency[5], FINISH_NS);
                if (u_root_check.forced_levels != 0)
                    $display("%0s forced levels   %0d, shortest %0.3f ns, limit 20.000 ns", name,
                             u_root_check.forced_levels, u_root_check.min_forced);
                else
                    $display("%0s forced levels   none", name);
                $display("%0s steady pulses   %0d compared after calibration", name, u_root_check.steady_pulses);
            end else begin
                high_bound = u_switch_check.reference_high - u_switch_check.PULSE_TOLERANCE_NS;
                low_bound  = u_switch_check.reference_low - u_switch_check.PULSE_TOLERANCE_NS;
                $display("%0s steady state    pll_a high %0.4f low %0.4f ns, pll_b high %0.4f low %0.4f ns", name,
                         u_switch_check.steady_high[0], u_switch_check.steady_low[0],
                         u_switch_check.steady_high[1], u_switch_check.steady_low[1]);
                $display("%0s windows         %0d, bounds high %0.4f low %0.4f ns (steady state less %0.4f)", name,
                         u_switch_check.windows, high_bound, low_bound, u_switch_check.PULSE_TOLERANCE_NS);
                print_pulse(name, "shortest high out of reset", u_switch_check.class_high[0], high_bound);
                print_pulse(name, "shortest low  out of reset", u_switch_check.class_low[0], low_bound);
                print_pulse(name, "shortest high in reset    ", u_switch_check.class_high[1], high_bound);
                print_pulse(name, "shortest low  in reset    ", u_switch_check.class_low[1], low_bound);
                $display("%0s longest switch  %0.3f ns to pll_b (%0.2f pll_b cycles), %0.3f ns to pll_a (%0.2f), limit %0.3f ns", name,
                         u_switch_check.max_latency[1], u_switch_check.max_latency[1] / B_PERIOD_NS,
                         u_switch_check.max_latency[0], u_switch_check.max_latency[0] / B_PERIOD_NS, FINISH_NS);
                $display("%0s longest come-up %0.3f ns after pipe_rst_n rises, limit %0.3f ns", name,
                         u_switch_check.max_latency[2], COME_UP_NS);
                $display("%0s recovery        %0.3f ns to pll_b after the CLKSEL write, limit %0.3f ns", name,
                         u_switch_check.max_latency[5], FINISH_NS);
                if (u_switch_check.forced_levels != 0)
                    $display("%0s forced levels   %0d, shortest %0.3f ns, limit 20.000 ns", name,
                             u_switch_check.forced_levels, u_switch_check.min_forced);
                else
                    $display("%0s forced levels   none", name);
                $display("%0s steady pulses   %0d compared after calibration", name, u_switch_check.steady_pulses);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer        seed;
    integer        i;
    integer        pass;
    integer        source;
    integer        edges_before;
    integer        order_ab [0:CELLS-1];
    reg [8*16-1:0] case_name;
    reg            run_phases;
    reg            run_recovery;
    reg            run_stophigh;
    reg            run_resetphase;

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
        shift_a_ns   = 0.0;
        shift_b_ns   = 0.0;
        run_a        = 1'b1;
        run_b        = 1'b1;
        clksel       = 1'b0;
        pipe_rst_n   = 1'b0;
        armed        = 1'b0;
        request      = 0;
        request_kind = RESET;
        target       = 1'b0;

        // Reset with both sources running: pll_a comes up
        #10.0;
        armed = 1'b1;
        #(RESET_NS - 10.0);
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
            if (!running_on(1'b0))
                switch_to(1'b0, $urandom_range(CELLS - 1, 0));

            // A switch away from a stopped source waits, and pipe_rst_n with
            // a CLKSEL write recovers it
            random_wait(1000, 9000);
            run_a = 1'b0;
            #5.0;
            new_request(1'b1, SWITCH);
            clksel       = 1'b1;
            edges_before = u_switch_check.edges;
            #100.0;
            if (u_switch_check.edges != edges_before || u_switch_check.phase == u_switch_check.STEADY)
                report(1, "switch away from a stopped source completed");
            if (enable_a !== 1'b1 || enable_b !== 1'b0)
                report(1, "enables moved while the old source was stopped");

            random_wait(0, 2000);
            assert_reset;
            #1.0;
            if (enable_a !== 1'b0 || enable_b !== 1'b0)
                report(1, "reset did not clear the switch enables");
            random_wait(40000, 41000);
            pipe_rst_n = 1'b1;
            wait (clksel_ready);
            write_clksel(1'b1, RECOVERY);
            expect_finished(FINISH_NS, 1, "pll_b not running after reset and CLKSEL write");
            if (pipe_rst_seen !== 1'b0 || pipe_rst_n_s !== 1'b1)
                report(1, "pipe domain did not leave reset on pll_b");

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
            report(2, "a phase cell was never hit");
        end
        if (run_resetphase && (reset_covered[0] != CELLS || reset_covered[1] != CELLS)) begin
            group = 4;
            report(2, "a reset phase cell was never hit");
        end

        // Window verdicts
        u_switch_check.finish_windows;
        u_root_check.finish_windows;

        $display("switches            %0d pll_a to pll_b, %0d pll_b to pll_a",
                 switches[1], switches[0]);
        if (run_phases)
            $display("phase cells         %0d of %0d to pll_b, %0d of %0d to pll_a (%0d x %0d steps of the two periods)",
                     covered[1], CELLS, covered[0], CELLS, STEPS, STEPS);
        if (run_resetphase)
            $display("reset phases        %0d at pll_a (%0d of %0d cells), %0d at pll_b (%0d of %0d cells), %0.0f ns each",
                     resets[0], reset_covered[0], CELLS, resets[1], reset_covered[1], CELLS, RESET_NS);
        $display("come-ups            %0d, recoveries %0d to pll_b with pll_a stopped, %0d to pll_a with pll_b stopped",
                 come_ups, recoveries[1], recoveries[0]);
        summary("switch_clk", 0);
        summary("pipe_clk  ", 1);
        $display("force sets          %0d, %0d of them on a gated clock held high by a stopped source",
                 force_sets, force_sets_static);

        $display("errors              switch_clk %0d pulse width, %0d source edges, %0d steady state, %0d forced level",
                 u_switch_check.kind_errors[0], u_switch_check.kind_errors[1], u_switch_check.kind_errors[2],
                 u_switch_check.kind_errors[3]);
        $display("errors              pipe_clk %0d pulse width, %0d source edges, %0d steady state, %0d forced level",
                 u_root_check.kind_errors[0], u_root_check.kind_errors[1], u_root_check.kind_errors[2],
                 u_root_check.kind_errors[3]);
        $display("errors              bench %0d switch time, %0d stopped source, %0d phase cover, %0d come-up, %0d recovery, %0d force timing",
                 kind_errors[0], kind_errors[1], kind_errors[2], kind_errors[3], kind_errors[4], kind_errors[5]);

        // Verdict
        errors = errors + u_switch_check.errors + u_root_check.errors;
        for (k = 0; k < GROUPS; k = k + 1)
            group_errors[k] = group_errors[k] + u_switch_check.tag_errors[k] + u_root_check.tag_errors[k];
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
