// ============================================================================
// node_check.v
// Pulse, source and completion checks at one clock node
// ============================================================================

`timescale 1ns/1fs

module node_check #(
    parameter real A_RISE_NS   = 0.0,
    parameter real A_FALL_NS   = 0.0,
    parameter real B_RISE_NS   = 0.0,
    parameter real B_FALL_NS   = 0.0,
    parameter real A_PERIOD_NS = 1.0,
    parameter real B_PERIOD_NS = 1.667
) (
    input        node,
    input        pll_a,
    input        pll_b,
    input        force_n_a,
    input        force_n_b,
    input        pipe_rst_n,
    input        pipe_rst_n_s,
    input        armed,
    input [31:0] request,
    input [1:0]  request_kind,
    input        target,
    input [2:0]  tag
);

    // ------------------------------------------------------------------------
    // Limits
    // ------------------------------------------------------------------------

    localparam real EDGE_TOLERANCE_NS = 0.001;
    localparam real DUTY_LIMIT        = 0.05;
    localparam real FORCE_LEVEL_NS    = 20.0;
    localparam real FORCE_DELAY_NS    = 0.5;
    localparam integer CALIBRATION    = 4;
    localparam integer WINDOWS        = 2048;
    localparam integer REPORT_LIMIT   = 10;

    localparam integer SWITCHING = 1;
    localparam integer STEADY    = 2;

    // A pulse inside a switch can start on one source's path and end on the
    // other's, so the bound allows for the two paths' difference in insertion
    // delay, plus the edge tolerance.
    localparam real PATH_RISE_NS = A_RISE_NS > B_RISE_NS ? A_RISE_NS - B_RISE_NS : B_RISE_NS - A_RISE_NS;
    localparam real PATH_FALL_NS = A_FALL_NS > B_FALL_NS ? A_FALL_NS - B_FALL_NS : B_FALL_NS - A_FALL_NS;
    localparam real PULSE_TOLERANCE_NS = EDGE_TOLERANCE_NS + PATH_RISE_NS + PATH_FALL_NS;

    // ------------------------------------------------------------------------
    // Source and force edges
    // ------------------------------------------------------------------------

    realtime rise_a;
    realtime fall_a;
    realtime rise_b;
    realtime fall_b;
    realtime force_set_a;
    realtime force_set_b;

    initial begin
        rise_a      = -1.0e9;
        fall_a      = -1.0e9;
        rise_b      = -1.0e9;
        fall_b      = -1.0e9;
        force_set_a = -1.0e9;
        force_set_b = -1.0e9;
    end

    always @(posedge pll_a) rise_a = $realtime;
    always @(negedge pll_a) fall_a = $realtime;
    always @(posedge pll_b) rise_b = $realtime;
    always @(negedge pll_b) fall_b = $realtime;
    always @(negedge force_n_a) force_set_a = $realtime;
    always @(negedge force_n_b) force_set_b = $realtime;

    function aligned;
        input real     edge_time;
        input real     delay_ns;
        begin
            aligned = ($realtime - edge_time - delay_ns <= EDGE_TOLERANCE_NS) &&
                      ($realtime - edge_time - delay_ns >= -EDGE_TOLERANCE_NS);
        end
    endfunction

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    integer  errors;
    integer  kind_errors [0:3];
    integer  phase;
    integer  edges;
    integer  windows;
    integer  steady_pulses;
    integer  forced_levels;
    integer  dropped;
    integer  calibrated [0:1];
    integer  high_count [0:1];
    integer  low_count [0:1];
    realtime last_edge;
    realtime last_rise;
    realtime request_time;
    realtime latency;
    realtime min_forced;
    reg      rise_from_target;
    reg      pulse_in_reset;
    reg      window_target [0:WINDOWS-1];
    reg [2:0] window_tag [0:WINDOWS-1];
    realtime window_start [0:WINDOWS-1];
    realtime window_high [0:WINDOWS-1];
    realtime window_low [0:WINDOWS-1];
    realtime steady_high [0:1];
    realtime steady_low [0:1];
    realtime high_longest [0:1];
    realtime low_longest [0:1];

    // Longest time to the new source, by request kind * 2 + target. Kinds:
    // 0 switch, 1 come-up after reset, 2 CLKSEL write after reset, 3 reset
    realtime max_latency [0:7];

    // Shortest pulses in switch and reset windows, 0 out of reset, 1 in reset
    realtime class_high [0:1];
    realtime class_low [0:1];

    // Errors by the bench's tag at the time, or the tag of the window
    integer tag_errors [0:7];

    // Error kinds: 0 pulse width, 1 source edges, 2 steady state, 3 forced level
    task report;
        input integer     kind;
        input [8*72-1:0] message;
        begin
            errors            = errors + 1;
            kind_errors[kind] = kind_errors[kind] + 1;
            tag_errors[tag]   = tag_errors[tag] + 1;
            if (kind_errors[kind] <= REPORT_LIMIT)
                $display("ERROR %m %0.3f ns: %0s", $realtime, message);
        end
    endtask

    integer i;

    initial begin
        errors           = 0;
        phase            = 0;
        edges            = 0;
        windows          = 0;
        steady_pulses    = 0;
        forced_levels    = 0;
        dropped          = 0;
        last_edge        = -1.0;
        last_rise        = -1.0;
        latency          = 0.0;
        min_forced       = 1.0e9;
        rise_from_target = 1'b0;
        pulse_in_reset   = 1'b0;
        for (i = 0; i < 4; i = i + 1)
            kind_errors[i] = 0;
        for (i = 0; i < 8; i = i + 1) begin
            max_latency[i] = 0.0;
            tag_errors[i]  = 0;
        end
        for (i = 0; i < 2; i = i + 1) begin
            calibrated[i]  = 0;
            high_count[i]  = 0;
            low_count[i]   = 0;
            steady_high[i] = 0.0;
            steady_low[i]  = 0.0;
            class_high[i]  = 1.0e9;
            class_low[i]   = 1.0e9;
        end
    end

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    // A reset also opens a window, so that its pulses are judged like those
    // of a switch
    always @(request) begin
        if (request != 0) begin
            phase            = SWITCHING;
            request_time     = $realtime;
            rise_from_target = 1'b0;
            if (windows < WINDOWS) begin
                window_target[windows] = target;
                window_tag[windows]    = tag;
                window_start[windows]  = $realtime;
                window_high[windows]   = 1.0e9;
                window_low[windows]    = 1.0e9;
                windows                = windows + 1;
            end else begin
                dropped = dropped + 1;
            end
        end
    end

    // A pulse counts as in reset if pipe_rst_n or the pipe domain's reset is
    // asserted at any time during it
    always @(negedge pipe_rst_n or negedge pipe_rst_n_s)
        pulse_in_reset = 1'b1;

    // ------------------------------------------------------------------------
    // Node edges
    // ------------------------------------------------------------------------

    real     width;
    reg      from_a;
    reg      from_b;
    reg      forced;
    integer  side;

    always @(node) begin
        if (armed && node !== 1'b0 && node !== 1'b1) begin
            report(1, "node unknown");
        end else if (armed) begin
            edges = edges + 1;
            width = $realtime - last_edge;

            // Source of the edge: the latest edge of a source plus its
            // insertion delay, or for a fall, a force set just before it
            if (node) begin
                from_a = aligned(rise_a, A_RISE_NS);
                from_b = aligned(rise_b, B_RISE_NS);
            end else begin
                from_a = aligned(fall_a, A_FALL_NS);
                from_b = aligned(fall_b, B_FALL_NS);
            end
            forced = !node && !from_a && !from_b &&
                     ($realtime - force_set_a <= FORCE_DELAY_NS || $realtime - force_set_b <= FORCE_DELAY_NS);
            if (forced) begin
                forced_levels = forced_levels + 1;
                if (width < min_forced)
                    min_forced = width;
                if (width < FORCE_LEVEL_NS)
                    report(3, "force ended a level shorter than 20 ns");
            end else if (!from_a && !from_b) begin
                report(1, node ? "rises with no source rising before it" : "falls with no source falling before it");
            end

            if (phase == SWITCHING) begin
                if (last_edge >= 0.0 && windows > 0) begin
                    if (!node && width < window_high[windows-1])
                        window_high[windows-1] = width;
                    if (node && width < window_low[windows-1])
                        window_low[windows-1] = width;
                    if (!node && width < class_high[pulse_in_reset])
                        class_high[pulse_in_reset] = width;
                    if (node && width < class_low[pulse_in_reset])
                        class_low[pulse_in_reset] = width;
                end

                // Completion: the first whole high pulse of the new source
                if (node) begin
                    rise_from_target = target ? from_b : from_a;
                end else if (rise_from_target && (target ? from_b : from_a)) begin
                    latency = $realtime - request_time;
                    if (latency > max_latency[request_kind * 2 + target])
                        max_latency[request_kind * 2 + target] = latency;
                    phase = STEADY;
                end
            end else if (phase == STEADY) begin
                if (forced) begin
                    report(1, "force edge outside a switch or reset window");
                end else begin
                    if (target ? !from_b : !from_a)
                        report(1, "edge off the selected source");
                    side = target;
                    steady_check;
                end
            end

            if (node)
                last_rise = $realtime;
            last_edge      = $realtime;
            pulse_in_reset = !pipe_rst_n || !pipe_rst_n_s;
        end
    end

    // Steady state: the first pulses set the reference, the rest must match it
    task steady_check;
        real period;
        real half;
        begin
            period = side ? B_PERIOD_NS : A_PERIOD_NS;
            half   = period / 2.0;
            if (!calibrated[side]) begin
                if (!node) begin
                    if (high_count[side] == 0 || width < steady_high[side])
                        steady_high[side] = width;
                    if (high_count[side] == 0 || width > high_longest[side])
                        high_longest[side] = width;
                    high_count[side] = high_count[side] + 1;
                end else begin
                    if (low_count[side] == 0 || width < steady_low[side])
                        steady_low[side] = width;
                    if (low_count[side] == 0 || width > low_longest[side])
                        low_longest[side] = width;
                    low_count[side] = low_count[side] + 1;
                end
                if (high_count[side] == CALIBRATION && low_count[side] == CALIBRATION) begin
                    calibrated[side] = 1;
                    if (high_longest[side] - steady_high[side] > EDGE_TOLERANCE_NS ||
                        low_longest[side] - steady_low[side] > EDGE_TOLERANCE_NS)
                        report(2, "steady-state pulses differ from one another");
                    if (steady_high[side] < half * (1.0 - DUTY_LIMIT) || steady_high[side] > half * (1.0 + DUTY_LIMIT) ||
                        steady_low[side] < half * (1.0 - DUTY_LIMIT) || steady_low[side] > half * (1.0 + DUTY_LIMIT))
                        report(2, "steady-state duty cycle off by more than 5%");
                end
            end else begin
                steady_pulses = steady_pulses + 1;
                if (!node && (width > steady_high[side] + EDGE_TOLERANCE_NS || width < steady_high[side] - EDGE_TOLERANCE_NS))
                    report(2, "high pulse differs from the steady state");
                if (node && (width > steady_low[side] + EDGE_TOLERANCE_NS || width < steady_low[side] - EDGE_TOLERANCE_NS))
                    report(2, "low pulse differs from the steady state");
                if (node && ($realtime - last_rise > period + EDGE_TOLERANCE_NS ||
                             $realtime - last_rise < period - EDGE_TOLERANCE_NS))
                    report(2, "period differs from the source's");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Verdict on the windows
    // ------------------------------------------------------------------------

    // High pulses are held to the shorter of the two sources' steady-state
    // high pulses, and low pulses to the shorter low pulse.
    realtime reference_high;
    realtime reference_low;
    realtime shortest_high;
    realtime shortest_low;

    task window_error;
        input integer     index;
        input [8*8-1:0]   level;
        input real        width;
        input real        reference;
        begin
            errors                        = errors + 1;
            kind_errors[0]                = kind_errors[0] + 1;
            tag_errors[window_tag[index]] = tag_errors[window_tag[index]] + 1;
            if (kind_errors[0] <= REPORT_LIMIT)
                $display("ERROR %m window at %0.3f ns to pll_%s: %0s pulse %0.4f ns under the steady-state %0.4f ns",
                         window_start[index], window_target[index] ? "b" : "a", level, width, reference);
        end
    endtask

    task finish_windows;
        begin
            reference_high = steady_high[0] < steady_high[1] ? steady_high[0] : steady_high[1];
            reference_low  = steady_low[0] < steady_low[1] ? steady_low[0] : steady_low[1];
            if (!calibrated[0] || !calibrated[1])
                report(2, "steady state of a source never measured");
            if (dropped != 0)
                report(2, "more windows than the checker holds");

            shortest_high = 1.0e9;
            shortest_low  = 1.0e9;
            for (i = 0; i < windows; i = i + 1) begin
                if (window_high[i] < shortest_high)
                    shortest_high = window_high[i];
                if (window_low[i] < shortest_low)
                    shortest_low = window_low[i];
                if (window_high[i] < reference_high - PULSE_TOLERANCE_NS)
                    window_error(i, "high", window_high[i], reference_high);
                if (window_low[i] < reference_low - PULSE_TOLERANCE_NS)
                    window_error(i, "low", window_low[i], reference_low);
            end
        end
    endtask

endmodule
