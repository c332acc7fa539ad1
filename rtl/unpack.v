// ============================================================================
// unpack.v
// Source beats to line buffer pixel writes
// ============================================================================

module unpack #(
    parameter VTAPS = 3
) (
    input              clk,
    input              rst_n,
    input              active,
    input              scan_en,
    input              frame_start,
    input              frame_abort,
    input      [12:0]  cfg_src_width,
    input      [12:0]  cfg_src_height,
    input      [12:0]  cfg_out_width,
    input      [12:0]  cfg_out_height,
    input      [17:0]  cfg_hstep,
    input      [17:0]  cfg_vstep,
    input      [9:0]   cfg_stripe_width,
    output             src_pop,
    input      [255:0] src_data,
    input      [6:0]   src_level,
    input              lb_row_free,
    output reg         lb_wr_en,
    output reg [7:0]   lb_wr_addr,
    output reg [31:0]  lb_wr_data,
    output reg         lb_wr_last
);

    wire gclk;

    clock_gate u_cg (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // ------------------------------------------------------------------------
    // Frame registers
    // ------------------------------------------------------------------------

    reg [12:0] src_width;
    reg [12:0] src_height;
    reg [12:0] out_width;
    reg [12:0] out_height;
    reg [17:0] hstep;
    reg [17:0] vstep;
    reg [9:0]  stripe_width;

    always @(posedge gclk) begin
        if (!rst_n) begin
            src_width    <= 13'd0;
            src_height   <= 13'd0;
            out_width    <= 13'd0;
            out_height   <= 13'd0;
            hstep        <= 18'd0;
            vstep        <= 18'd0;
            stripe_width <= 10'd0;
        end else if (frame_start) begin
            src_width    <= cfg_src_width;
            src_height   <= cfg_src_height;
            out_width    <= cfg_out_width;
            out_height   <= cfg_out_height;
            hstep        <= cfg_hstep;
            vstep        <= cfg_vstep;
            stripe_width <= cfg_stripe_width;
        end
    end

    // ------------------------------------------------------------------------
    // Stripe geometry
    // ------------------------------------------------------------------------

    reg         geometry_start;
    reg  [12:0] x0;
    wire        geometry_done;
    wire [12:0] cs;
    wire [12:0] ce;
    wire [12:0] rl;

    stripe_geometry #(
        .VTAPS (VTAPS)
    ) u_geometry (
        .clk          (gclk),
        .rst_n        (rst_n),
        .start        (geometry_start),
        .x0           (x0),
        .hstep        (hstep),
        .vstep        (vstep),
        .src_width    (src_width),
        .src_height   (src_height),
        .out_width    (out_width),
        .out_height   (out_height),
        .stripe_width (stripe_width),
        .done         (geometry_done),
        .n            (),
        .cfirst       (),
        .clast        (),
        .cs           (cs),
        .ce           (ce),
        .p0           (),
        .rl           (rl)
    );

    // ------------------------------------------------------------------------
    // Stripe and row sequence
    // ------------------------------------------------------------------------

    reg        frame_on;
    reg        stripe_on;
    reg        geometry_wait;
    reg [13:0] rows_left;
    reg        in_row;
    reg        row_started;
    reg [2:0]  pixel;
    reg [7:0]  address;
    reg [8:0]  pixels_left;

    wire [13:0] next_x0    = {1'b0, x0} + {4'b0, stripe_width};
    wire [8:0]  row_pixels = ce[8:0] - cs[8:0] + 9'd1;

    // Beat buffer: one beat held, the next one popped as the last pixel leaves
    reg  [255:0] held_beat;
    reg          held_valid;
    reg          in_flight;

    wire         have_beat = held_valid || in_flight;
    wire [255:0] beat      = held_valid ? held_beat : src_data;

    wire row_start = stripe_on && !in_row && !row_started && (rows_left != 14'd0)
                     && lb_row_free && have_beat;
    wire emit      = (in_row && have_beat) || row_start;
    wire row_end   = emit && (pixels_left == 9'd1);
    wire beat_done = emit && ((pixel == 3'd7) || (pixels_left == 9'd1));

    assign src_pop = frame_on && (src_level != 7'd0) && (!have_beat || beat_done);

    always @(posedge gclk) begin
        if (!rst_n || frame_abort) begin
            frame_on       <= 1'b0;
            stripe_on      <= 1'b0;
            geometry_wait  <= 1'b0;
            geometry_start <= 1'b0;
            x0             <= 13'd0;
            rows_left      <= 14'd0;
            in_row         <= 1'b0;
            row_started    <= 1'b0;
            pixel          <= 3'd0;
            address        <= 8'd0;
            pixels_left    <= 9'd0;
        end else begin
            geometry_start <= 1'b0;
            row_started    <= row_start;

            if (frame_start) begin
                frame_on       <= 1'b1;
                x0             <= 13'd0;
                geometry_start <= 1'b1;
                geometry_wait  <= 1'b1;
            end

            if (geometry_wait && geometry_done) begin
                geometry_wait <= 1'b0;
                stripe_on     <= 1'b1;
                rows_left     <= {1'b0, rl} + 14'd1;
                pixel         <= cs[2:0];
                address       <= 8'd0;
                pixels_left   <= row_pixels;
            end

            if (row_start)
                in_row <= 1'b1;

            if (emit) begin
                if (row_end) begin
                    in_row      <= 1'b0;
                    rows_left   <= rows_left - 14'd1;
                    pixel       <= cs[2:0];
                    address     <= 8'd0;
                    pixels_left <= row_pixels;
                end else begin
                    pixel       <= pixel + 3'd1;
                    address     <= address + 8'd1;
                    pixels_left <= pixels_left - 9'd1;
                end
            end

            // Next stripe or end of frame
            if (stripe_on && (rows_left == 14'd0)) begin
                stripe_on <= 1'b0;
                if (next_x0 < {1'b0, out_width}) begin
                    x0             <= next_x0[12:0];
                    geometry_start <= 1'b1;
                    geometry_wait  <= 1'b1;
                end else begin
                    frame_on <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Beat buffer
    // ------------------------------------------------------------------------

    // FIFO read data lasts one cycle, so an arriving beat is kept unless it is used up at once
    always @(posedge gclk) begin
        if (!rst_n || frame_abort) begin
            held_beat  <= 256'd0;
            held_valid <= 1'b0;
            in_flight  <= 1'b0;
        end else begin
            in_flight <= src_pop;
            if (in_flight) begin
                held_beat  <= src_data;
                held_valid <= !beat_done;
            end else if (beat_done) begin
                held_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Line buffer write
    // ------------------------------------------------------------------------

    always @(posedge gclk) begin
        if (!rst_n || frame_abort) begin
            lb_wr_en   <= 1'b0;
            lb_wr_addr <= 8'd0;
            lb_wr_data <= 32'd0;
            lb_wr_last <= 1'b0;
        end else begin
            lb_wr_en   <= emit;
            lb_wr_last <= row_end;
            if (emit) begin
                lb_wr_addr <= address;
                lb_wr_data <= beat[pixel*32 +: 32];
            end
        end
    end

endmodule
