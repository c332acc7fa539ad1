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
    realtime rise_b;

    // A shift delays every later edge of the source, taken in its next low phase
    initial begin
        pll_a  = 1'b0;
        rise_a = -1.0;
        #0.237;
        forever begin
            if (run_a) begin
                rise_a = $realtime;
                pll_a  = 1'b1;
                #(A_HALF_NS);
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
        #0.611;
        forever begin
            if (run_b) begin
                rise_b = $realtime;
                pll_b  = 1'b1;
                #(B_HIGH_NS);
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
    wire pipe_rst_n_s;
    wire pipe_rst_seen;

    dpu dut (
        .pll_a               (pll_a),
        .pll_b               (pll_b),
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
        .probe_pipe_rst_n_s  (pipe_rst_n_s),
        .probe_pipe_rst_seen (pipe_rst_seen)
    );

    initial
        $sdf_annotate("switch.sdf", dut);

    // ------------------------------------------------------------------------
    // Checks at the switch output and at the pipe clock root
    // ------------------------------------------------------------------------

    reg        armed;
    reg [31:0] request;
    reg        target;

    node_check #(
        .A_RISE_NS   (SWITCH_CLK_PLL_A_RISE_NS),
        .A_FALL_NS   (SWITCH_CLK_PLL_A_FALL_NS),
        .B_RISE_NS   (SWITCH_CLK_PLL_B_RISE_NS),
        .B_FALL_NS   (SWITCH_CLK_PLL_B_FALL_NS),
        .A_PERIOD_NS (A_PERIOD_NS),
        .B_PERIOD_NS (B_PERIOD_NS)
    ) u_switch_check (
        .node    (switch_clk),
        .pll_a   (pll_a),
        .pll_b   (pll_b),
        .armed   (armed),
        .request (request),
        .target  (target)
    );

    node_check #(
        .A_RISE_NS   (PIPE_CLK_PLL_A_RISE_NS),
        .A_FALL_NS   (PIPE_CLK_PLL_A_FALL_NS),
        .B_RISE_NS   (PIPE_CLK_PLL_B_RISE_NS),
        .B_FALL_NS   (PIPE_CLK_PLL_B_FALL_NS),
        .A_PERIOD_NS (A_PERIOD_NS),
        .B_PERIOD_NS (B_PERIOD_NS)
    ) u_root_check (
        .node    (pipe_clk),
        .pll_a   (pll_a),
        .pll_b   (pll_b),
        .armed   (armed),
        .request (request),
        .target  (target)
    );

    // ------------------------------------------------------------------------
    // Bench errors
    // ------------------------------------------------------------------------

    integer errors;
    integer kind_errors [0:2];

    // Error kinds: 0 switch time, 1 stopped source and reset, 2 phase cover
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

    task new_request;
        input source;
        begin
            target  = source;
            request = request + 1;
        end
    endtask

    // Both nodes finish, or the switch has clearly failed
    task expect_finished;
        input [8*72-1:0] message;
        begin
            #(FINISH_NS + 2.0 * B_PERIOD_NS);
            if (u_switch_check.phase != u_switch_check.STEADY || u_root_check.phase != u_root_check.STEADY)
                report(0, message);
        end
    endtask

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
            new_request(source);
            clksel = source;
            expect_finished("switch did not finish");
        end
    endtask

    task summary;
        input [8*12-1:0] name;
        input real       high_a;
        input real       low_a;
        input real       high_b;
        input real       low_b;
        input real       reference_high;
        input real       reference_low;
        input real       shortest_high;
        input real       shortest_low;
        input real       tolerance;
        input real       latency_ab;
        input real       latency_ba;
        input integer    windows;
        input integer    steady_pulses;
        begin
            $display("%0s steady state    pll_a high %0.4f low %0.4f ns, pll_b high %0.4f low %0.4f ns",
                     name, high_a, low_a, high_b, low_b);
            $display("%0s shortest high  %0.4f ns in %0d switch windows, bound %0.4f ns (steady-state high %0.4f less %0.4f)",
                     name, shortest_high, windows, reference_high - tolerance, reference_high, tolerance);
            $display("%0s shortest low   %0.4f ns in %0d switch windows, bound %0.4f ns (steady-state low %0.4f less %0.4f)",
                     name, shortest_low, windows, reference_low - tolerance, reference_low, tolerance);
            $display("%0s longest switch  %0.3f ns to pll_b (%0.2f pll_b cycles), %0.3f ns to pll_a (%0.2f), limit %0.3f ns (8 pll_b cycles)",
                     name, latency_ab, latency_ab / B_PERIOD_NS, latency_ba, latency_ba / B_PERIOD_NS, FINISH_NS);
            $display("%0s steady pulses   %0d compared after calibration", name, steady_pulses);
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("seed                %0d", seed);
        i              = $urandom(seed);
        errors         = 0;
        kind_errors[0] = 0;
        kind_errors[1] = 0;
        kind_errors[2] = 0;
        switches[0]    = 0;
        switches[1]    = 0;
        for (i = 0; i < 2 * CELLS; i = i + 1)
            cell_hits[i] = 0;
        shift_a_ns     = 0.0;
        shift_b_ns     = 0.0;
        run_a          = 1'b1;
        run_b          = 1'b1;
        clksel         = 1'b0;
        pipe_rst_n     = 1'b0;
        armed          = 1'b0;
        request        = 0;
        target         = 1'b0;

        // Reset with both sources running: pll_a comes up
        #10.0;
        armed = 1'b1;
        #30.0;
        new_request(1'b0);
        pipe_rst_n = 1'b1;
        expect_finished("pll_a not running after reset");
        if (pipe_rst_n_s !== 1'b1)
            report(1, "pipe domain still in reset");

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
        new_request(1'b1);
        clksel       = 1'b1;
        edges_before = u_switch_check.edges;
        #100.0;
        if (u_switch_check.edges != edges_before || u_switch_check.phase == u_switch_check.STEADY)
            report(1, "switch away from a stopped source completed");
        if (enable_a !== 1'b1 || enable_b !== 1'b0)
            report(1, "enables moved while the old source was stopped");

        random_wait(0, 2000);
        pipe_rst_n = 1'b0;
        #1.0;
        if (enable_a !== 1'b0 || enable_b !== 1'b0)
            report(1, "reset did not clear the switch enables");
        random_wait(39000, 41000);
        new_request(1'b1);
        pipe_rst_n = 1'b1;
        expect_finished("pll_b not running after reset");
        if (pipe_rst_seen !== 1'b0 || pipe_rst_n_s !== 1'b1)
            report(1, "pipe domain did not leave reset on pll_b");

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
            report(2, "a phase cell was never hit");

        // Verdict
        u_switch_check.finish_windows;
        u_root_check.finish_windows;

        $display("switches            %0d pll_a to pll_b, %0d pll_b to pll_a",
                 switches[1], switches[0]);
        $display("phase cells         %0d of %0d to pll_b, %0d of %0d to pll_a (%0d x %0d steps of the two periods)",
                 covered[1], CELLS, covered[0], CELLS, STEPS, STEPS);
        summary("switch_clk",
                u_switch_check.steady_high[0], u_switch_check.steady_low[0],
                u_switch_check.steady_high[1], u_switch_check.steady_low[1],
                u_switch_check.reference_high, u_switch_check.reference_low,
                u_switch_check.shortest_high, u_switch_check.shortest_low, u_switch_check.PULSE_TOLERANCE_NS,
                u_switch_check.max_latency[1], u_switch_check.max_latency[0],
                u_switch_check.windows, u_switch_check.steady_pulses);
        summary("pipe_clk  ",
                u_root_check.steady_high[0], u_root_check.steady_low[0],
                u_root_check.steady_high[1], u_root_check.steady_low[1],
                u_root_check.reference_high, u_root_check.reference_low,
                u_root_check.shortest_high, u_root_check.shortest_low, u_root_check.PULSE_TOLERANCE_NS,
                u_root_check.max_latency[1], u_root_check.max_latency[0],
                u_root_check.windows, u_root_check.steady_pulses);
        if (u_switch_check.max_latency[0] > FINISH_NS + EPSILON_NS || u_switch_check.max_latency[1] > FINISH_NS + EPSILON_NS ||
            u_root_check.max_latency[0] > FINISH_NS + EPSILON_NS || u_root_check.max_latency[1] > FINISH_NS + EPSILON_NS)
            report(0, "switch finished later than 8 pll_b cycles");

        $display("errors              switch_clk %0d pulse width, %0d source edges, %0d steady state",
                 u_switch_check.kind_errors[0], u_switch_check.kind_errors[1], u_switch_check.kind_errors[2]);
        $display("errors              pipe_clk %0d pulse width, %0d source edges, %0d steady state",
                 u_root_check.kind_errors[0], u_root_check.kind_errors[1], u_root_check.kind_errors[2]);
        $display("errors              bench %0d switch time, %0d stopped source, %0d phase cover",
                 kind_errors[0], kind_errors[1], kind_errors[2]);
        errors = errors + u_switch_check.errors + u_root_check.errors;
        if (errors == 0)
            $display("SWITCH PASS");
        else
            $display("SWITCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
