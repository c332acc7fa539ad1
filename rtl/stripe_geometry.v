// ============================================================================
// stripe_geometry.v
// Column range and row count of one stripe
// ============================================================================

module stripe_geometry #(
    parameter VTAPS = 3
) (
    input                    clk,
    input                    rst_n,
    input                    start,
    input             [12:0] x0,
    input             [17:0] hstep,
    input             [17:0] vstep,
    input             [12:0] src_width,
    input             [12:0] src_height,
    input             [12:0] out_width,
    input             [12:0] out_height,
    input             [9:0]  stripe_width,
    output reg               done,
    output reg        [9:0]  n,
    output reg signed [15:0] cfirst,
    output reg signed [15:0] clast,
    output reg        [12:0] cs,
    output reg        [12:0] ce,
    output reg        [30:0] p0,
    output reg        [12:0] rl
);

    localparam [15:0] LAST = VTAPS - 1 - (VTAPS - 1) / 2;

    localparam IDLE  = 2'd0;
    localparam LOAD  = 2'd1;
    localparam MULT  = 2'd2;
    localparam CLAMP = 2'd3;

    // Kept in its written encoding, so that the netlist's state
    // registers keep the RTL's names and bits.
    (* fsm_encoding = "none" *) reg [1:0]  state;
    reg [3:0]  step;

    // Shift-add products: x0 * hstep into p0, x_last * hstep, (out_height - 1) * vstep
    reg [17:0] last_high;
    reg [12:0] last_low;
    reg [17:0] row_high;
    reg [12:0] row_low;

    wire        h_bypass = (hstep == 18'h10000);
    wire        v_bypass = (vstep == 18'h10000);
    wire [17:0] h_factor = h_bypass ? 18'd0 : hstep;

    wire [12:0] remaining = out_width - x0;

    wire [18:0] first_sum = {1'b0, p0[30:13]} + (p0[0]       ? {1'b0, h_factor} : 19'd0);
    wire [18:0] last_sum  = {1'b0, last_high} + (last_low[0] ? {1'b0, hstep}    : 19'd0);
    wire [18:0] row_sum   = {1'b0, row_high}  + (row_low[0]  ? {1'b0, vstep}    : 19'd0);

    wire signed [15:0] width_max    = {3'b0, src_width} - 16'sd1;
    wire signed [15:0] height_max   = {3'b0, src_height} - 16'sd1;
    wire signed [15:0] first_column = h_bypass ? {3'b0, x0}
                                               : $signed({1'b0, p0[30:16]}) - 16'sd1;
    wire signed [15:0] last_column  = h_bypass ? {3'b0, x0} + {6'b0, n} - 16'sd1
                                               : $signed({1'b0, last_high[17:3]}) + 16'sd2;
    wire signed [15:0] last_row     = {1'b0, row_high[17:3]} + LAST;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            state     <= IDLE;
            step      <= 4'd0;
            last_high <= 18'd0;
            last_low  <= 13'd0;
            row_high  <= 18'd0;
            row_low   <= 13'd0;
            done      <= 1'b0;
            n         <= 10'd0;
            cfirst    <= 16'sd0;
            clast     <= 16'sd0;
            cs        <= 13'd0;
            ce        <= 13'd0;
            p0        <= 31'd0;
            rl        <= 13'd0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        if (remaining < {3'b0, stripe_width})
                            n <= remaining[9:0];
                        else
                            n <= stripe_width;
                        state <= LOAD;
                    end
                end

                LOAD: begin
                    p0        <= {18'd0, x0};
                    last_high <= 18'd0;
                    last_low  <= x0 + {3'b0, n} - 13'd1;
                    row_high  <= 18'd0;
                    row_low   <= out_height - 13'd1;
                    step      <= 4'd0;
                    state     <= MULT;
                end

                MULT: begin
                    p0        <= {first_sum, p0[12:1]};
                    last_high <= last_sum[18:1];
                    last_low  <= {last_sum[0], last_low[12:1]};
                    row_high  <= row_sum[18:1];
                    row_low   <= {row_sum[0], row_low[12:1]};
                    step      <= step + 4'd1;
                    if (step == 4'd12)
                        state <= CLAMP;
                end

                CLAMP: begin
                    cfirst <= first_column;
                    clast  <= last_column;
                    if (first_column < 16'sd0)
                        cs <= 13'd0;
                    else if (first_column > width_max)
                        cs <= width_max[12:0];
                    else
                        cs <= first_column[12:0];
                    if (last_column < 16'sd0)
                        ce <= 13'd0;
                    else if (last_column > width_max)
                        ce <= width_max[12:0];
                    else
                        ce <= last_column[12:0];
                    if (v_bypass)
                        rl <= (out_height < src_height) ? out_height - 13'd1 : src_height - 13'd1;
                    else if (last_row > height_max)
                        rl <= height_max[12:0];
                    else
                        rl <= last_row[12:0];
                    done  <= 1'b1;
                    state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
