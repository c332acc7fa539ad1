// ============================================================================
// fakeram7_256x32.v
// Single-port 256 x 32 macro model
// ============================================================================

module fakeram7_256x32 (
    input             clk,
    input             ce_in,
    input             we_in,
    input      [7:0]  addr_in,
    input      [31:0] wd_in,
    output reg [31:0] rd_out
);

    reg [31:0] mem [0:255];

    // Read data holds until the next read; a write leaves it as it is
    always @(posedge clk) begin
        if (ce_in && we_in)
            mem[addr_in] <= wd_in;
        if (ce_in && !we_in)
            rd_out <= mem[addr_in];
    end

endmodule
