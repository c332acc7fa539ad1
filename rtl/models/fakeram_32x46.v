// ============================================================================
// fakeram_32x46.v
// Single-port 32 x 46 macro model
// ============================================================================

module fakeram_32x46 (
    input             clk,
    input             ce_in,
    input             we_in,
    input      [4:0]  addr_in,
    input      [45:0] wd_in,
    output reg [45:0] rd_out
);

    reg [45:0] mem [0:31];

    // Read data holds until the next read; a write leaves it as it is
    always @(posedge clk) begin
        if (ce_in && we_in)
            mem[addr_in] <= wd_in;
        if (ce_in && !we_in)
            rd_out <= mem[addr_in];
    end

endmodule
