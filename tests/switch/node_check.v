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
    input        armed,
    input [31:0] request,
    input        target
);

    // ------------------------------------------------------------------------
    // Limits
    // ------------------------------------------------------------------------

    localparam real EDGE_TOLERANCE_NS = 0.001;
    localparam real DUTY_LIMIT        = 0.05;
    localparam integer CALIBRATION    = 4;
    localparam integer WINDOWS        = 1024;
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
    // Source edges
    // ------------------------------------------------------------------------

    realtime rise_a;
    realtime fall_a;
    realtime rise_b;
    realtime fall_b;

    initial begin
        rise_a = -1.0e9;
        fall_a = -1.0e9;
        rise_b = -1.0e9;
        fall_b = -1.0e9;
    end

    always @(posedge pll_a) rise_a = $realtime;
    always @(negedge pll_a) fall_a = $realtime;
    always @(posedge pll_b) rise_b = $realtime;
    always @(negedge pll_b) fall_b = $realtime;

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
    integer  kind_errors [0:2];
    integer  phase;
    integer  edges;
    integer  windows;
    integer  steady_pulses;
    integer  calibrated [0:1];
    integer  high_count [0:1];
    integer  low_count [0:1];
    realtime last_edge;
    realtime last_rise;
    realtime request_time;
    realtime latency;
    realtime max_latency [0:1];
    reg      rise_from_target;
    reg      window_target [0:WINDOWS-1];
    realtime window_start [0:WINDOWS-1];
    realtime window_high [0:WINDOWS-1];
    realtime window_low [0:WINDOWS-1];
    realtime steady_high [0:1];
    realtime steady_low [0:1];
    realtime high_longest [0:1];
    realtime low_longest [0:1];

    // Error kinds: 0 pulse width, 1 source edges, 2 steady state
    task report;
        input integer     kind;
        input [8*72-1:0] message;
        begin
            errors            = errors + 1;
            kind_errors[kind] = kind_errors[kind] + 1;
            if (kind_errors[kind] <= REPORT_LIMIT)
                $display("ERROR %m %0.3f ns: %0s", $realtime, message);
        end
    endtask

    initial begin
        errors               = 0;
        kind_errors[0]       = 0;
        kind_errors[1]       = 0;
        kind_errors[2]       = 0;
        phase                = 0;
        edges                = 0;
        windows              = 0;
        steady_pulses        = 0;
        calibrated[0]        = 0;
        calibrated[1]        = 0;
        high_count[0]        = 0;
        high_count[1]        = 0;
        low_count[0]         = 0;
        low_count[1]         = 0;
        last_edge            = -1.0;
        last_rise            = -1.0;
        max_latency[0]       = 0.0;
        max_latency[1]       = 0.0;
        rise_from_target     = 1'b0;
        steady_high[0]       = 0.0;
        steady_high[1]       = 0.0;
        steady_low[0]        = 0.0;
        steady_low[1]        = 0.0;
    end

    // ------------------------------------------------------------------------
    // Switch requests
    // ------------------------------------------------------------------------

    always @(request) begin
        if (request != 0) begin
            phase            = SWITCHING;
            request_time     = $realtime;
            rise_from_target = 1'b0;
            if (windows < WINDOWS) begin
                window_target[windows] = target;
                window_start[windows]  = $realtime;
                window_high[windows]   = 1.0e9;
                window_low[windows]    = 1.0e9;
                windows                = windows + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Node edges
    // ------------------------------------------------------------------------

    real     width;
    reg      from_a;
    reg      from_b;
    integer  side;

    always @(node) begin
        if (armed && node !== 1'b0 && node !== 1'b1) begin
            report(1, "node unknown");
        end else if (armed) begin
            edges = edges + 1;
            width = $realtime - last_edge;

            // Source of the edge: the latest edge of a source plus its insertion delay
            if (node) begin
                from_a = aligned(rise_a, A_RISE_NS);
                from_b = aligned(rise_b, B_RISE_NS);
            end else begin
                from_a = aligned(fall_a, A_FALL_NS);
                from_b = aligned(fall_b, B_FALL_NS);
            end
            if (!from_a && !from_b)
                report(1, node ? "rises with no source rising before it" : "falls with no source falling before it");

            if (phase == SWITCHING) begin
                if (last_edge >= 0.0 && windows > 0) begin
                    if (!node && width < window_high[windows-1])
                        window_high[windows-1] = width;
                    if (node && width < window_low[windows-1])
                        window_low[windows-1] = width;
                end

                // Completion: the first whole high pulse of the new source
                if (node) begin
                    rise_from_target = target ? from_b : from_a;
                end else if (rise_from_target && (target ? from_b : from_a)) begin
                    latency = $realtime - request_time;
                    if (latency > max_latency[target])
                        max_latency[target] = latency;
                    phase = STEADY;
                end
            end else if (phase == STEADY) begin
                if (target ? !from_b : !from_a)
                    report(1, "edge off the selected source");
                side = target;
                steady_check;
            end

            if (node)
                last_rise = $realtime;
            last_edge = $realtime;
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
    // Verdict on the switch windows
    // ------------------------------------------------------------------------

    // High pulses are held to the shorter of the two sources' steady-state
    // high pulses, and low pulses to the shorter low pulse.
    realtime reference_high;
    realtime reference_low;
    realtime shortest_high;
    realtime shortest_low;
    integer  i;

    task window_error;
        input integer     index;
        input [8*8-1:0]   level;
        input real        width;
        input real        reference;
        begin
            errors         = errors + 1;
            kind_errors[0] = kind_errors[0] + 1;
            if (kind_errors[0] <= REPORT_LIMIT)
                $display("ERROR %m switch at %0.3f ns to pll_%s: %0s pulse %0.4f ns under the steady-state %0.4f ns",
                         window_start[index], window_target[index] ? "b" : "a", level, width, reference);
        end
    endtask

    task finish_windows;
        begin
            reference_high = steady_high[0] < steady_high[1] ? steady_high[0] : steady_high[1];
            reference_low  = steady_low[0] < steady_low[1] ? steady_low[0] : steady_low[1];
            if (!calibrated[0] || !calibrated[1])
                report(2, "steady state of a source never measured");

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
