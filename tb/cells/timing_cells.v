// ============================================================================
// timing_cells.v
// Sequential kit cells with delay paths for SDF
// ============================================================================

// Written for the L cells; the switch netlist run copies them for R and SL.
// Timing checks are left out, because Icarus does not enforce them.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTITOP */

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    reg enable_latched;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

    specify
        (CLK => GCLK) = (0, 0);
    endspecify
endmodule

module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    reg enable_latched;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

    specify
        (CLK => GCLK) = (0, 0);
    endspecify
endmodule

module ICGx3_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    reg enable_latched;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

    specify
        (CLK => GCLK) = (0, 0);
    endspecify
endmodule

module ICGx4_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    reg enable_latched;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

    specify
        (CLK => GCLK) = (0, 0);
    endspecify
endmodule

module ICGx5_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    reg enable_latched;

    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

    specify
        (CLK => GCLK) = (0, 0);
    endspecify
endmodule

// ----------------------------------------------------------------------------
// Flops
// ----------------------------------------------------------------------------

module DFFHQNx1_ASAP7_75t_L (input CLK, input D, output QN);
    reg state;

    always @(posedge CLK)
        state <= D;

    assign QN = ~state;

    specify
        (CLK => QN) = (0, 0);
    endspecify
endmodule

module DFFHQNx2_ASAP7_75t_L (input CLK, input D, output QN);
    reg state;

    always @(posedge CLK)
        state <= D;

    assign QN = ~state;

    specify
        (CLK => QN) = (0, 0);
    endspecify
endmodule

module DFFHQNx3_ASAP7_75t_L (input CLK, input D, output QN);
    reg state;

    always @(posedge CLK)
        state <= D;

    assign QN = ~state;

    specify
        (CLK => QN) = (0, 0);
    endspecify
endmodule

// ----------------------------------------------------------------------------
// Flops with asynchronous set and reset
// ----------------------------------------------------------------------------

module DFFASRHQNx1_ASAP7_75t_L (input CLK, input D, input RESETN, input SETN, output QN);
    reg state;

    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!RESETN)
            state <= 1'b0;
        else if (!SETN)
            state <= 1'b1;
        else
            state <= D;

    assign QN = ~state;

    specify
        (CLK => QN) = (0, 0);
        (RESETN => QN) = (0, 0);
        (SETN => QN) = (0, 0);
    endspecify
endmodule

// ----------------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------------

module SDFHx1_ASAP7_75t_L (input CLK, input D, input SE, input SI, output QN);
    reg state;

    always @(posedge CLK)
        state <= SE ? SI : D;

    assign QN = ~state;

    specify
        (CLK => QN) = (0, 0);
    endspecify
endmodule

module SDFHx2_ASAP7_75t_L (input CLK, input D, input SE, input SI, output QN);
    reg state;

    always @(posedge CLK)
        state <= SE ? SI : D;

    assign QN = ~state;

    specify
        (CLK => QN) = (0, 0);
    endspecify
endmodule

module SDFHx3_ASAP7_75t_L (input CLK, input D, input SE, input SI, output QN);
    reg state;

    always @(posedge CLK)
        state <= SE ? SI : D;

    assign QN = ~state;

    specify
        (CLK => QN) = (0, 0);
    endspecify
endmodule

module SDFHx4_ASAP7_75t_L (input CLK, input D, input SE, input SI, output QN);
    reg state;

    always @(posedge CLK)
        state <= SE ? SI : D;

    assign QN = ~state;

    specify
        (CLK => QN) = (0, 0);
    endspecify
endmodule
