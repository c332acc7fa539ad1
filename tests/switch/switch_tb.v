// ============================================================================
// switch_tb.v
// Pipe clock switchover at random source phases
// ============================================================================

`timescale 1ns/1ps

module switch_tb;

    // ------------------------------------------------------------------------
    // Limits
    // ------------------------------------------------------------------------

    localparam real MIN_PULSE_NS   = 0.5;
    localparam real FINISH_NS      = 13.333;
    localparam real A_HALF_NS      = 0.5;
    localparam real B_HIGH_NS      = 0.833;
    localparam real B_LOW_NS       = 0.834;
    localparam real B_PERIOD_NS    = 1.667;
    localparam real EPSILON_NS     = 0.0005;
    localparam integer SWITCHES    = 200;
    localparam integer REPORT_LIMIT = 10;

    // ------------------------------------------------------------------------
    // Sources
    // ------------------------------------------------------------------------

    reg      pll_a;
    reg      pll_b;
    reg      run_a;
    reg      run_b;
    real     jump_a_ns;
    real     jump_b_ns;
    realtime rise_a;
    realtime fall_a;
    realtime rise_b;
    realtime fall_b;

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
                fall_a = $realtime;
                pll_a  = 1'b0;
                #(A_HALF_NS + jump_a_ns);
                jump_a_ns = 0.0;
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
                fall_b = $realtime;
                pll_b  = 1'b0;
                #(B_LOW_NS + jump_b_ns);
                jump_b_ns = 0.0;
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
    realtime max_latency_ab;
    realtime max_latency_ba;

    // Error kinds: 0 pulse width, 1 source edges, 2 switch time, 3 stopped source
    integer kind_errors [0:3];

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
        edges          = 0;
        last_edge      = -1.0;
        min_high       = 1.0e9;
        min_low        = 1.0e9;
        pending        = 1'b0;
        finished       = 1'b0;
        target         = 1'b0;
        max_latency_ab = 0.0;
        max_latency_ba = 0.0;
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
                    if (target && latency > max_latency_ab)
                        max_latency_ab = latency;
                    if (!target && latency > max_latency_ba)
                        max_latency_ba = latency;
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
    // Sequence
    // ------------------------------------------------------------------------

    integer seed;
    integer i;
    integer edges_before;
    integer switches_ab;
    integer switches_ba;

    task random_wait;
        input integer low_ps;
        input integer high_ps;
        begin
            #(($urandom_range(high_ps, low_ps)) / 1000.0);
        end
    endtask

    // Request a switch and wait until it finishes or clearly cannot
    task switch_to;
        input source;
        begin
            if (source)
                jump_b_ns = $urandom_range(1666, 0) / 1000.0;
            else
                jump_a_ns = $urandom_range(999, 0) / 1000.0;
            random_wait(2000, 12000);
            pending          = 1'b1;
            finished         = 1'b0;
            target           = source;
            rise_from_target = 1'b0;
            request_time     = $realtime;
            clksel           = source;
            #(FINISH_NS + 2.0 * B_PERIOD_NS);
            if (!finished)
                report(2, "switch did not finish");
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        i           = $urandom(seed);
        switches_ab = 0;
        switches_ba = 0;
        jump_a_ns   = 0.0;
        jump_b_ns   = 0.0;
        run_a       = 1'b1;
        run_b       = 1'b1;
        clksel      = 1'b0;
        pipe_rst_n  = 1'b0;

        // Reset with both sources running: pll_a comes up
        #40.0;
        pending          = 1'b1;
        finished         = 1'b0;
        target           = 1'b0;
        rise_from_target = 1'b0;
        request_time     = $realtime;
        pipe_rst_n       = 1'b1;
        #(FINISH_NS + 2.0 * B_PERIOD_NS);
        if (!finished)
            report(2, "pll_a not running after reset");
        if (pipe_rst_n_s !== 1'b1)
            report(3, "pipe domain still in reset");

        // Switches in both directions at random phases
        for (i = 0; i < SWITCHES; i = i + 1) begin
            random_wait(1000, 20000);
            switch_to(~clksel);
            if (clksel)
                switches_ab = switches_ab + 1;
            else
                switches_ba = switches_ba + 1;
        end

        // Stopped source: the switch waits and the reset recovers it
        if (clksel)
            switch_to(1'b0);
        random_wait(1000, 9000);
        run_a = 1'b0;
        #5.0;
        pending      = 1'b1;
        finished     = 1'b0;
        target       = 1'b1;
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
        switch_to(1'b0);
        switch_to(1'b1);

        $display("switches            %0d pll_a to pll_b, %0d pll_b to pll_a", switches_ab, switches_ba);
        $display("shortest high pulse %0.3f ns", min_high);
        $display("shortest low pulse  %0.3f ns", min_low);
        $display("longest switch      %0.3f ns to pll_b, %0.3f ns to pll_a (limit %0.3f)",
                 max_latency_ab, max_latency_ba, FINISH_NS);
        $display("errors              %0d pulse width, %0d source edges, %0d switch time, %0d stopped source",
                 kind_errors[0], kind_errors[1], kind_errors[2], kind_errors[3]);
        if (errors == 0)
            $display("SWITCH PASS");
        else
            $display("SWITCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
