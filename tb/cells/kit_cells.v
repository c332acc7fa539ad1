// ============================================================================
// kit_cells.v
// Simulation models of instantiated kit cells
// ============================================================================

// One file holds every cell that the RTL names
/* verilator lint_off DECLFILENAME */

// ----------------------------------------------------------------------------
// Clock gate
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latched;

    // Transparent while CLK is low
    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latched = ENA | SE;
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latched;

endmodule

// ----------------------------------------------------------------------------
// Combinational cells
// ----------------------------------------------------------------------------

module AND2x2_ASAP7_75t_L (
    input  A,
    input  B,
    output Y
);

    assign Y = A & B;

endmodule

module AO22x1_ASAP7_75t_L (
    input  A1,
    input  A2,
    input  B1,
    input  B2,
    output Y
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule

module INVx1_ASAP7_75t_L (
    input  A,
    output Y
);

    assign Y = ~A;

endmodule

module OR2x2_ASAP7_75t_L (
    input  A,
    input  B,
    output Y
);

    assign Y = A | B;

endmodule
