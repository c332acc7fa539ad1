// ============================================================================
// csc_matrix.v
// Three-by-three color matrix with offsets
// ============================================================================

module csc_matrix (
    input          clk,
    input          rst_n,
    input  [35:0]  in_data,
    input  [125:0] coef,
    input  [38:0]  offset,
    output [35:0]  out_data
);

    genvar k;
    genvar i;

    // ------------------------------------------------------------------------
    // Stage A: partial products of the low and high input halves
    // ------------------------------------------------------------------------

    reg [179:0] part_low;
    reg [179:0] part_high;

    generate
        for (k = 0; k < 9; k = k + 1) begin : part
            wire signed [13:0] weight     = coef[14*k +: 14];
            wire        [11:0] level      = in_data[12*(2-(k%3)) +: 12];
            wire signed [20:0] full_low   = weight * $signed({1'b0, level[5:0]});
            wire signed [20:0] full_high  = weight * $signed({1'b0, level[11:6]});

            always @(posedge clk)
                if (!rst_n) begin
                    part_low[20*k +: 20]  <= 20'd0;
                    part_high[20*k +: 20] <= 20'd0;
                end else begin
                    part_low[20*k +: 20]  <= full_low[19:0];
                    part_high[20*k +: 20] <= full_high[19:0];
                end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage B: nine products
    // ------------------------------------------------------------------------

    reg [233:0] product;

    generate
        for (k = 0; k < 9; k = k + 1) begin : term
            wire [19:0] low  = part_low[20*k +: 20];
            wire [19:0] high = part_high[20*k +: 20];
            wire [19:0] upper = high + {{6{low[19]}}, low[19:6]};

            always @(posedge clk)
                if (!rst_n)
                    product[26*k +: 26] <= 26'd0;
                else
                    product[26*k +: 26] <= {upper, low[5:0]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stages C and D: row sums, round, offset, clamp
    // ------------------------------------------------------------------------

    // Each row sum is split at bit 10 so that no adder is wider than 18 bits:
    // the high parts and the offset are summed in stage C, and the carry of
    // the rounded low parts is added in stage D.
    generate
        for (i = 0; i < 3; i = i + 1) begin : row
            wire [25:0] p0 = product[26*(3*i)   +: 26];
            wire [25:0] p1 = product[26*(3*i+1) +: 26];
            wire [25:0] p2 = product[26*(3*i+2) +: 26];

            wire [17:0] high_sum = {{2{p0[25]}}, p0[25:10]}
                                 + {{2{p1[25]}}, p1[25:10]}
                                 + {{2{p2[25]}}, p2[25:10]}
                                 + {{5{offset[13*i+12]}}, offset[13*i +: 13]};
            wire [11:0] low_sum  = {2'b00, p0[9:0]}
                                 + {2'b00, p1[9:0]}
                                 + {2'b00, p2[9:0]}
                                 + 12'd512;

            reg  [17:0] high;
            reg  [1:0]  carry;
            reg  [11:0] result;

            always @(posedge clk)
                if (!rst_n) begin
                    high  <= 18'd0;
                    carry <= 2'd0;
                end else begin
                    high  <= high_sum;
                    carry <= low_sum[11:10];
                end

            wire [17:0] total = high + {16'd0, carry};

            always @(posedge clk)
                if (!rst_n)
                    result <= 12'd0;
                else if (total[17])
                    result <= 12'd0;
                else if (|total[16:12])
                    result <= 12'hFFF;
                else
                    result <= total[11:0];

            assign out_data[12*(2-i) +: 12] = result;
        end
    endgenerate

endmodule
