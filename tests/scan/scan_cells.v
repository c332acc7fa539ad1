// ============================================================================
// scan_cells.v
// Sequential kit cells for the netlist simulation
// ============================================================================

// Written for the L cells; run.sh copies them for R and SL. The Liberty
// import supplies every combinational cell.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off MULTITOP */

// ----------------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------------

module SDFHx1_ASAP7_75t_L (input CLK, input D, input SE, input SI, output reg QN);
    always @(posedge CLK)
        QN <= SE ? ~SI : ~D;
endmodule

module SDFHx2_ASAP7_75t_L (input CLK, input D, input SE, input SI, output reg QN);
    always @(posedge CLK)
        QN <= SE ? ~SI : ~D;
endmodule

module SDFHx3_ASAP7_75t_L (input CLK, input D, input SE, input SI, output reg QN);
    always @(posedge CLK)
        QN <= SE ? ~SI : ~D;
endmodule

module SDFHx4_ASAP7_75t_L (input CLK, input D, input SE, input SI, output reg QN);
    always @(posedge CLK)
        QN <= SE ? ~SI : ~D;
endmodule

// ----------------------------------------------------------------------------
// Plain flops
// ----------------------------------------------------------------------------

module DFFHQNx1_ASAP7_75t_L (input CLK, input D, output reg QN);
    always @(posedge CLK)
        QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_L (input CLK, input D, output reg QN);
    always @(posedge CLK)
        QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_L (input CLK, input D, output reg QN);
    always @(posedge CLK)
        QN <= ~D;
endmodule

// Both pins low leave QN low, as the Liberty clear_preset_var says
module DFFASRHQNx1_ASAP7_75t_L (input CLK, input D, input RESETN, input SETN, output reg QN);
    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!SETN)
            QN <= 1'b0;
        else if (!RESETN)
            QN <= 1'b1;
        else
            QN <= ~D;
    end
endmodule

// ----------------------------------------------------------------------------
// Latches
// ----------------------------------------------------------------------------

/* verilator lint_off LATCH */
module DLLx1_ASAP7_75t_L (input CLK, input D, output reg Q);
    always @(CLK or D)
        if (!CLK)
            Q <= D;
endmodule

module DLLx2_ASAP7_75t_L (input CLK, input D, output reg Q);
    always @(CLK or D)
        if (!CLK)
            Q <= D;
endmodule

module DLLx3_ASAP7_75t_L (input CLK, input D, output reg Q);
    always @(CLK or D)
        if (!CLK)
            Q <= D;
endmodule

module DHLx1_ASAP7_75t_L (input CLK, input D, output reg Q);
    always @(CLK or D)
        if (CLK)
            Q <= D;
endmodule

module DHLx2_ASAP7_75t_L (input CLK, input D, output reg Q);
    always @(CLK or D)
        if (CLK)
            Q <= D;
endmodule

module DHLx3_ASAP7_75t_L (input CLK, input D, output reg Q);
    always @(CLK or D)
        if (CLK)
            Q <= D;
endmodule

// ----------------------------------------------------------------------------
// Clock gates
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    reg enable;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    reg enable;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    reg enable;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    reg enable;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    reg enable;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable = ENA | SE;
    assign GCLK = CLK & enable;
endmodule
/* verilator lint_on LATCH */
