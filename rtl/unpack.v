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
    output reg         lb_wr_word,
    output reg [7:0]   lb_wr_addr,
    output reg [31:0]  lb_wr_data,
    output reg [3:0]   lb_head_mask,
    output reg [127:0] lb_head_data,
    output reg         lb_wr_last,
    output             lb_row_end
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

    // The next stripe's geometry may still be computed when a frame is
    // aborted; the abort stops it, so that its result cannot stand for the
    // next frame's first stripe
    wire        geometry_rst_n = rst_n && !frame_abort;
    wire [15:0] cfirst;
    wire [12:0] cs;
    wire [12:0] ce;
    wire [12:0] rl;

    stripe_geometry #(
        .VTAPS (VTAPS)
    ) u_geometry (
        .clk          (gclk),
        .rst_n        (geometry_rst_n),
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
        .cfirst       (cfirst),
        .clast        (),
        .cs           (cs),
        .ce           (ce),
        .p0           (),
        .rl           (rl)
    );

    // ------------------------------------------------------------------------
    // Stripe and row sequence
    // ------------------------------------------------------------------------

    // The next stripe's geometry is computed while the current one is
    // written, and its row start and length are kept for its rows
    reg        frame_on;
    reg        stripe_on;
    reg        geometry_ready;
    reg        last_stripe;
    reg [2:0]  stripe_pixel;
    reg [8:0]  stripe_pixels;
    reg [13:0] rows_left;
    reg        in_row;
    reg        row_started;
    reg [2:0]  pixel;
    reg [7:0]  address;
    reg [8:0]  pixels_left;
    reg [2:0]  macro_first;

    wire [13:0] next_x0    = {1'b0, x0} + {4'b0, stripe_width};
    wire [8:0]  row_pixels = ce[8:0] - cs[8:0] + 9'd1;

    // When scaling, the vertical filter reads a row's first words from the
    // head copies and the rest from the macro, starting at the tail's first
    // address. The words before it are written to the copies only, several
    // in one cycle, so a row takes fewer cycles than it has pixels.
    wire        h_bypass   = (hstep == 18'h10000);
    wire [8:0]  last_word  = ce[8:0] - cs[8:0];
    wire [2:0]  tail_first = cfirst[15] ? 3'd3 : 3'd4;
    wire [2:0]  first_next = h_bypass                        ? 3'd0 :
                             (last_word < {6'd0, tail_first}) ? last_word[2:0] :
                                                                tail_first;

    // Beat buffer: one beat held, the next one popped as the last pixel leaves
    reg  [255:0] held_beat;
    reg          held_valid;
    reg          in_flight;

    wire         have_beat = held_valid || in_flight;
    wire [255:0] beat      = held_valid ? held_beat : src_data;

    // Pixels taken in a cycle: every copy-only word up to the first macro
    // word, within the beat, or else one. The count and whether it ends
    // the beat or the row are registered from the next state, because the
    // source FIFO's pop follows from them in the same cycle.
    reg  [3:0] count;
    reg        count_ends_beat;
    reg        count_ends_row;

    wire [8:0] last_taken = {1'b0, address} + {5'd0, count} - 9'd1;

    // The next stripe begins in the cycle in which its predecessor's last
    // row ends, so that its first row starts in the cycle after, as a row
    // inside a stripe does
    wire last_row_end;
    wire stripe_begin = frame_on && geometry_ready
                        && (!stripe_on || (rows_left == 14'd0) || last_row_end);

    wire row_start = stripe_on && !in_row && !row_started && (rows_left != 14'd0)
                     && lb_row_free && have_beat;
    wire emit      = (in_row && have_beat) || row_start;
    wire row_end   = emit && count_ends_row;
    assign last_row_end = row_end && (rows_left == 14'd1);
    wire beat_done = emit && (count_ends_beat || count_ends_row);

    wire [2:0] pixel_next       = stripe_begin ? cs[2:0] :
                                  !emit        ? pixel :
                                  row_end      ? stripe_pixel :
                                                 pixel + count[2:0];
    wire [7:0] address_next     = stripe_begin ? 8'd0 :
                                  !emit        ? address :
                                  row_end      ? 8'd0 :
                                                 address + {4'd0, count};
    wire [8:0] pixels_left_next = stripe_begin ? row_pixels :
                                  !emit        ? pixels_left :
                                  row_end      ? stripe_pixels :
                                                 pixels_left - {5'd0, count};
    wire [2:0] macro_first_next = stripe_begin ? first_next : macro_first;

    wire [3:0] beat_room  = 4'd8 - {1'b0, pixel_next};
    wire [3:0] head_run   = (address_next < {5'd0, macro_first_next})
                          ? {1'b0, macro_first_next} - address_next[3:0] + 4'd1 : 4'd1;
    wire [3:0] beat_run   = (head_run < beat_room) ? head_run : beat_room;
    wire [3:0] count_next = (pixels_left_next < {5'd0, beat_run}) ? pixels_left_next[3:0] : beat_run;

    // The row's last pixel is taken in this cycle and written in the next
    assign lb_row_end = row_end;

    assign src_pop = frame_on && (src_level != 7'd0) && (!have_beat || beat_done);

    always @(posedge gclk) begin
        if (!rst_n || frame_abort) begin
            frame_on        <= 1'b0;
            stripe_on       <= 1'b0;
            geometry_ready  <= 1'b0;
            last_stripe     <= 1'b0;
            geometry_start  <= 1'b0;
            x0              <= 13'd0;
            stripe_pixel    <= 3'd0;
            stripe_pixels   <= 9'd0;
            rows_left       <= 14'd0;
            in_row          <= 1'b0;
            row_started     <= 1'b0;
            pixel           <= 3'd0;
            address         <= 8'd0;
            pixels_left     <= 9'd0;
            macro_first     <= 3'd0;
            count           <= 4'd0;
            count_ends_beat <= 1'b0;
            count_ends_row  <= 1'b0;
        end else begin
            geometry_start <= 1'b0;
            row_started    <= row_start;

            if (frame_start) begin
                frame_on       <= 1'b1;
                x0             <= 13'd0;
                geometry_start <= 1'b1;
                geometry_ready <= 1'b0;
                last_stripe    <= 1'b0;
            end else if (geometry_done) begin
                geometry_ready <= 1'b1;
            end

            if (row_start)
                in_row <= 1'b1;

            if (row_end) begin
                in_row    <= 1'b0;
                rows_left <= rows_left - 14'd1;
            end

            pixel           <= pixel_next;
            address         <= address_next;
            pixels_left     <= pixels_left_next;
            macro_first     <= macro_first_next;
            count           <= count_next;
            count_ends_beat <= ({1'b0, pixel_next} + count_next == 4'd8);
            count_ends_row  <= (pixels_left_next == {5'd0, count_next});

            // Next stripe or end of frame
            if (stripe_begin) begin
                stripe_on      <= 1'b1;
                geometry_ready <= 1'b0;
                rows_left      <= {1'b0, rl} + 14'd1;
                stripe_pixel   <= cs[2:0];
                stripe_pixels  <= row_pixels;
                if (next_x0 < {1'b0, out_width}) begin
                    x0             <= next_x0[12:0];
                    geometry_start <= 1'b1;
                end else begin
                    last_stripe <= 1'b1;
                end
            end else if (stripe_on && (rows_left == 14'd0)) begin
                stripe_on <= 1'b0;
                if (last_stripe)
                    frame_on <= 1'b0;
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

    // The last pixel taken goes to the macro once it reaches the tail's
    // first word; words 0 to 3 also go to the head copies
    wire [2:0] last_pixel = pixel + count[2:0] - 3'd1;
    reg  [3:0]   head_mask;
    reg  [2:0]   head_pixel;
    reg  [127:0] head_data_next;
    integer      w;

    always @(*) begin
        for (w = 0; w < 4; w = w + 1) begin
            head_mask[w]               = ({1'b0, address} <= w[8:0]) && (last_taken >= w[8:0]);
            head_pixel                 = pixel + w[2:0] - address[2:0];
            head_data_next[32*w +: 32] = beat[head_pixel*32 +: 32];
        end
    end

    always @(posedge gclk) begin
        if (!rst_n || frame_abort) begin
            lb_wr_en     <= 1'b0;
            lb_wr_word   <= 1'b0;
            lb_wr_addr   <= 8'd0;
            lb_wr_data   <= 32'd0;
            lb_head_mask <= 4'd0;
            lb_head_data <= 128'd0;
            lb_wr_last   <= 1'b0;
        end else begin
            lb_wr_en     <= emit;
            lb_wr_word   <= emit && (last_taken >= {6'd0, macro_first});
            lb_head_mask <= emit ? head_mask : 4'd0;
            lb_wr_last   <= row_end;
            if (emit) begin
                lb_wr_addr   <= last_taken[7:0];
                lb_wr_data   <= beat[last_pixel*32 +: 32];
                lb_head_data <= head_data_next;
            end
        end
    end

endmodule
