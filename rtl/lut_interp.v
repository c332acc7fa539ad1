// ============================================================================
// lut_interp.v
// Interpolated lookup of one color component
// ============================================================================

module lut_interp (
    input             clk,
    input             rst_n,
    input             lookup,
    input      [31:0] table_word,
    input      [11:0] value,
    output reg [31:0] word,
    output reg [11:0] result
);

    // ------------------------------------------------------------------------
    // Word capture
    // ------------------------------------------------------------------------

    // A pass without lookup enters as base = 16 * value with zero slope, which
    // leaves the value unchanged through the stages below.
    reg [3:0] fraction;

    always @(posedge clk)
        if (!rst_n) begin
            word     <= 32'd0;
            fraction <= 4'd0;
        end else begin
            word     <= lookup ? table_word : {16'd0, value, 4'd0};
            fraction <= value[3:0];
        end

    // ------------------------------------------------------------------------
    // Slope times fraction
    // ------------------------------------------------------------------------

    wire signed [15:0] slope = word[31:16];
    wire signed [4:0]  step  = {1'b0, fraction};
    wire signed [20:0] slope_full = slope * step;

    reg [15:0] base;
    reg [19:0] product;

    always @(posedge clk)
        if (!rst_n) begin
            base    <= 16'd0;
            product <= 20'd0;
        end else begin
            base    <= word[15:0];
            product <= slope_full[19:0];
        end

    // ------------------------------------------------------------------------
    // Sum and clamp
    // ------------------------------------------------------------------------

    wire [17:0] sum = {2'b00, base} + {{2{product[19]}}, product[19:4]};

    always @(posedge clk)
        if (!rst_n)
            result <= 12'd0;
        else if (sum[17])
            result <= 12'd0;
        else if (sum[16])
            result <= 12'hFFF;
        else
            result <= sum[15:4];

endmodule
