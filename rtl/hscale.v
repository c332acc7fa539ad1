// ============================================================================
// hscale.v
// Horizontal filter and coefficient tables
// ============================================================================

module hscale (
    input             clk,
    input             rst_n,
    input             active,
    input             scan_en,
    input             frame_start,
    input             frame_abort,
    input      [12:0] cfg_src_width,
    input      [12:0] cfg_out_width,
    input      [12:0] cfg_out_height,
    input      [17:0] cfg_hstep,
    input      [9:0]  cfg_stripe_width,
    input             col_valid,
    input      [37:0] col_data,
    input             col_last,
    output reg        col_credit,
    input             head_valid,
    input      [37:0] head_data,
    output reg        head_taken,
    input             vcoef_rd,
    input      [4:0]  vcoef_phase,
    output reg [45:0] vcoef_data,
    input             tbl_stb,
    input      [2:0]  tbl_sel,
    input      [7:0]  tbl_addr,
    input             tbl_write,
    input      [45:0] tbl_wdata,
    output reg        tbl_done,
    output reg [45:0] tbl_rdata,
    input             out_room,
    input             dst_room,
    output            pix_issue,
    output reg        pix_valid,
    output reg [37:0] pix_data,
    output reg [1:0]  pix_x,
    output reg [1:0]  pix_y
);

    localparam [2:0] SEL_HCOEF = 3'd3;
    localparam [2:0] SEL_VCOEF = 3'd4;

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
    reg [12:0] out_width;
    reg [12:0] out_height;
    reg [17:0] hstep;
    reg [9:0]  stripe_width;

    always @(posedge gclk) begin
        if (!rst_n) begin
            src_width    <= 13'd0;
            out_width    <= 13'd0;
            out_height   <= 13'd0;
            hstep        <= 18'd0;
            stripe_width <= 10'd0;
        end else if (frame_start) begin
            src_width    <= cfg_src_width;
            out_width    <= cfg_out_width;
            out_height   <= cfg_out_height;
            hstep        <= cfg_hstep;
            stripe_width <= cfg_stripe_width;
        end
    end

    wire h_bypass = (hstep == 18'h10000);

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
    wire [9:0]  stripe_count;
    wire [30:0] first_position;
    wire [15:0] first_column;
    wire [15:0] last_column;

    stripe_geometry u_geometry (
        .clk          (gclk),
        .rst_n        (geometry_rst_n),
        .start        (geometry_start),
        .x0           (x0),
        .hstep        (hstep),
        .vstep        (18'h10000),
        .src_width    (src_width),
        .src_height   (13'd1),
        .out_width    (out_width),
        .out_height   (out_height),
        .stripe_width (stripe_width),
        .done         (geometry_done),
        .n            (stripe_count),
        .cfirst       (first_column),
        .clast        (last_column),
        .cs           (),
        .ce           (),
        .p0           (first_position),
        .rl           ()
    );

    // ------------------------------------------------------------------------
    // Column input buffer
    // ------------------------------------------------------------------------

    reg  [37:0] entry [0:15];
    reg  [3:0]  write_ptr;
    reg  [3:0]  read_ptr;
    reg  [4:0]  level;

    wire        pop;
    wire [37:0] next_column = entry[read_ptr];

    integer e;

    always @(posedge gclk) begin
        if (!rst_n) begin
            for (e = 0; e < 16; e = e + 1)
                entry[e] <= 38'd0;
        end else if (col_valid) begin
            entry[write_ptr] <= col_data;
        end
    end

    always @(posedge gclk) begin
        if (!rst_n || frame_abort) begin
            write_ptr  <= 4'd0;
            read_ptr   <= 4'd0;
            level      <= 5'd0;
            col_credit <= 1'b0;
        end else begin
            col_credit <= pop;
            level      <= level + {4'd0, col_valid} - {4'd0, pop};
            if (col_valid)
                write_ptr <= write_ptr + 4'd1;
            if (pop)
                read_ptr <= read_ptr + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Output sequence and phase
    // ------------------------------------------------------------------------

    reg         frame_on;
    reg         stripe_on;
    reg         geometry_ready;
    reg         last_stripe;
    reg  [9:0]  stripe_n;
    reg  [4:0]  first_phase;
    reg  [18:0] first_sum;
    reg  [9:0]  out_x;
    reg  [12:0] out_y;
    reg  [4:0]  phase;
    reg  [18:0] frac_sum;

    // Window queue: entries 0-3 hold the current window, 4-7 the next columns
    reg  [37:0] window [0:7];
    reg  [3:0]  held;
    reg  [2:0]  advance;
    reg  [2:0]  shift;
    reg         window_ready;

    // When scaling, a row's first four columns arrive in the head queue, two
    // rows deep, and load the window in one cycle at the row change; the
    // column buffer then holds only the rows' tails.
    reg  [37:0] head_entry [0:7];
    reg  [2:0]  head_write;
    reg         head_read;
    reg  [3:0]  head_level;
    reg  [8:0]  tail_columns;
    reg  [8:0]  tail_left;
    reg         load_pending;

    wire [3:0]  need       = h_bypass ? 4'd1 : 4'd4;
    // Last output of the row and last row of the stripe, registered ahead
    reg         row_end;
    reg         frame_row;
    wire        issue      = stripe_on && window_ready && out_room && dst_room;
    wire [3:0]  remaining  = held - {1'b0, shift};
    wire [13:0] next_x0    = {1'b0, x0} + {4'b0, stripe_width};
    wire        headed     = !h_bypass;
    wire        row_change = issue && row_end && headed;

    // The next stripe's geometry is computed while the current one runs,
    // so that its first row follows the last row of the current one at once
    wire        stripe_end   = issue && row_end && frame_row;
    wire        stripe_begin = frame_on && geometry_ready && (!stripe_on || stripe_end);
    wire [8:0]  tail_next    = last_column[8:0] - first_column[8:0] - 9'd3;

    wire        load       = headed && (head_level >= 4'd4)
                             && ((row_change && (!frame_row || stripe_begin)) || (load_pending && stripe_on));

    // A row's tail ends with its last window, so no column of the next row
    // is taken before the row change
    assign pop       = (level != 5'd0) && (remaining < 4'd8) && (h_bypass || (tail_left != 9'd0));
    assign pix_issue = issue;

    wire [4:0]  phase_next = stripe_begin ? first_position[15:11] :
                             !issue       ? phase :
                             row_end      ? first_phase :
                                            frac_sum[15:11];

    always @(posedge gclk) begin
        if (!rst_n || frame_abort) begin
            frame_on       <= 1'b0;
            stripe_on      <= 1'b0;
            geometry_ready <= 1'b0;
            last_stripe    <= 1'b0;
            geometry_start <= 1'b0;
            x0             <= 13'd0;
            stripe_n       <= 10'd0;
            first_phase    <= 5'd0;
            first_sum      <= 19'd0;
            out_x          <= 10'd0;
            out_y          <= 13'd0;
            row_end        <= 1'b0;
            frame_row      <= 1'b0;
            phase          <= 5'd0;
            frac_sum       <= 19'd0;
        end else begin
            geometry_start <= 1'b0;

            if (frame_start) begin
                frame_on       <= 1'b1;
                x0             <= 13'd0;
                geometry_start <= 1'b1;
                geometry_ready <= 1'b0;
                last_stripe    <= 1'b0;
            end else if (geometry_done) begin
                geometry_ready <= 1'b1;
            end

            if (issue) begin
                row_end <= row_end ? (stripe_n == 10'd1) : (out_x + 10'd2 == stripe_n);
                if (row_end) begin
                    frame_row <= (out_y + 13'd2 == out_height);
                    out_x    <= 10'd0;
                    out_y    <= out_y + 13'd1;
                    phase    <= first_phase;
                    frac_sum <= first_sum;
                    if (frame_row) begin
                        stripe_on <= 1'b0;
                        if (last_stripe)
                            frame_on <= 1'b0;
                    end
                end else begin
                    out_x    <= out_x + 10'd1;
                    phase    <= frac_sum[15:11];
                    frac_sum <= {3'b0, frac_sum[15:0]} + {1'b0, hstep};
                end
            end

            if (stripe_begin) begin
                stripe_on      <= 1'b1;
                geometry_ready <= 1'b0;
                stripe_n       <= stripe_count;
                first_phase    <= first_position[15:11];
                first_sum      <= {3'b0, first_position[15:0]} + {1'b0, hstep};
                phase          <= first_position[15:11];
                frac_sum       <= {3'b0, first_position[15:0]} + {1'b0, hstep};
                out_x          <= 10'd0;
                out_y          <= 13'd0;
                row_end        <= (stripe_count == 10'd1);
                frame_row      <= (out_height == 13'd1);
                if (next_x0 < {1'b0, out_width}) begin
                    x0             <= next_x0[12:0];
                    geometry_start <= 1'b1;
                end else begin
                    last_stripe <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window queue
    // ------------------------------------------------------------------------

    // The shift and the window check of the next cycle are registered, with
    // both outcomes of the issue formed first, so that the issue decision
    // comes from flops.
    wire [3:0] held_next     = remaining + {3'd0, pop};
    wire [2:0] advance_idle  = advance - shift;
    wire [2:0] advance_issue = !row_end ? frac_sum[18:16] : 3'd1;
    wire [2:0] shift_idle    = (held_next < {1'b0, advance_idle}) ? held_next[2:0] : advance_idle;
    wire [2:0] shift_issue   = (held_next < {1'b0, advance_issue}) ? held_next[2:0] : advance_issue;
    wire       ready_idle    = (held_next >= {1'b0, advance_idle} + need);
    wire       ready_issue   = (held_next >= {1'b0, advance_issue} + need);

    integer q;

    always @(posedge gclk) begin
        if (!rst_n || frame_abort) begin
            for (q = 0; q < 8; q = q + 1)
                window[q] <= 38'd0;
            held         <= 4'd0;
            advance      <= 3'd0;
            shift        <= 3'd0;
            window_ready <= 1'b0;
        end else begin
            for (q = 0; q < 8; q = q + 1) begin
                if (load && (q < 4))
                    window[q] <= head_entry[{head_read, q[1:0]}];
                else if (pop && (remaining == q[3:0]))
                    window[q] <= next_column;
                else if (q + {29'd0, shift} < 8)
                    window[q] <= window[q + {29'd0, shift}];
            end
            if (load) begin
                held         <= 4'd4;
                advance      <= 3'd0;
                shift        <= 3'd0;
                window_ready <= 1'b1;
            end else if (row_change) begin
                held         <= 4'd0;
                advance      <= 3'd0;
                shift        <= 3'd0;
                window_ready <= 1'b0;
            end else begin
                held         <= held_next;
                advance      <= issue ? advance_issue : advance_idle;
                shift        <= issue ? shift_issue : shift_idle;
                window_ready <= issue ? ready_issue : ready_idle;
            end
        end
    end

    integer r;

    always @(posedge gclk) begin
        if (!rst_n || frame_abort) begin
            for (r = 0; r < 8; r = r + 1)
                head_entry[r] <= 38'd0;
            head_write   <= 3'd0;
            head_read    <= 1'b0;
            head_level   <= 4'd0;
            head_taken   <= 1'b0;
            tail_columns <= 9'd0;
            tail_left    <= 9'd0;
            load_pending <= 1'b0;
        end else begin
            if (head_valid) begin
                head_entry[head_write] <= head_data;
                head_write             <= head_write + 3'd1;
            end
            if (load)
                head_read <= !head_read;
            head_level <= head_level + {3'd0, head_valid} - (load ? 4'd4 : 4'd0);
            head_taken <= load;

            if (stripe_begin)
                tail_columns <= tail_next;
            if (load)
                tail_left <= stripe_begin ? tail_next : tail_columns;
            else if (pop && headed)
                tail_left <= tail_left - 9'd1;

            if (load)
                load_pending <= 1'b0;
            else if (frame_start || row_change)
                load_pending <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient tables
    // ------------------------------------------------------------------------

    wire        table_h = tbl_stb && (tbl_sel == SEL_HCOEF);
    wire        table_v = tbl_stb && (tbl_sel == SEL_VCOEF);
    wire [45:0] hcoef_rdata;
    wire [45:0] vcoef_rdata;
    reg         table_h_read;
    reg         table_v_read;
    reg         table_write;
    reg         vcoef_read;

    // The frame reads HCOEF every cycle at the phase of the next output
    sram_32x46 u_hcoef (
        .clk   (gclk),
        .ce    (frame_on || table_h),
        .we    (table_h && tbl_write),
        .addr  (frame_on ? phase_next : tbl_addr[4:0]),
        .wdata (tbl_wdata),
        .rdata (hcoef_rdata)
    );

    sram_32x46 u_vcoef (
        .clk   (gclk),
        .ce    (vcoef_rd || table_v),
        .we    (table_v && tbl_write),
        .addr  (vcoef_rd ? vcoef_phase : tbl_addr[4:0]),
        .wdata (tbl_wdata),
        .rdata (vcoef_rdata)
    );

    always @(posedge gclk) begin
        if (!rst_n) begin
            table_h_read <= 1'b0;
            table_v_read <= 1'b0;
            table_write  <= 1'b0;
            vcoef_read   <= 1'b0;
            vcoef_data   <= 46'd0;
            tbl_done     <= 1'b0;
            tbl_rdata    <= 46'd0;
        end else begin
            table_h_read <= table_h;
            table_v_read <= table_v;
            table_write  <= tbl_write;
            vcoef_read   <= vcoef_rd;
            tbl_done     <= table_h_read || table_v_read;
            if (vcoef_read)
                vcoef_data <= vcoef_rdata;
            if (table_write)
                tbl_rdata <= 46'd0;
            else if (table_h_read)
                tbl_rdata <= hcoef_rdata;
            else if (table_v_read)
                tbl_rdata <= vcoef_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // Horizontal filter
    // ------------------------------------------------------------------------

    // Stage 1: window and coefficients
    reg         tap_valid;
    reg  [1:0]  tap_x;
    reg  [1:0]  tap_y;
    reg  [1:0]  tap_alpha;
    reg  [143:0] tap_pixel;
    reg  [35:0] coef;

    // Stage 2: products
    reg         product_valid;
    reg  [1:0]  product_x;
    reg  [1:0]  product_y;
    reg  [1:0]  product_alpha;
    reg  [251:0] product;

    // Stage 3: pair sums of products
    reg         pair_valid;
    reg  [1:0]  pair_x;
    reg  [1:0]  pair_y;
    reg  [1:0]  pair_alpha;
    reg  [68:0] pair_low;
    reg  [68:0] pair_high;

    reg  [143:0]       window_next;
    reg  [251:0]       product_next;
    reg  [68:0]        pair_low_next;
    reg  [68:0]        pair_high_next;
    reg  [1:0]         alpha_next;
    reg  [35:0]        color_next;
    reg  signed [22:0] total;
    integer k;
    integer c;

    // Bypass passes one column through tap 1 with unity weight
    always @(*) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (h_bypass)
                window_next[36*k +: 36] = window[advance][35:0];
            else
                window_next[36*k +: 36] = window[{29'd0, advance} + k][35:0];
        end
        if (h_bypass)
            alpha_next = window[advance][37:36];
        else
            alpha_next = window[{29'd0, advance} + 1][37:36];
    end

    // Product of tap k, component c at 21 * (3 * k + c)
    always @(*) begin
        for (k = 0; k < 4; k = k + 1)
            for (c = 0; c < 3; c = c + 1)
                product_next[21*(3*k+c) +: 21] = $signed({1'b0, tap_pixel[36*k+12*c +: 12]})
                                               * $signed(coef[9*k +: 9]);
    end

    always @(*) begin
        for (c = 0; c < 3; c = c + 1) begin
            pair_low_next[23*c +: 23]  = {{2{product[21*c+20]}}, product[21*c +: 21]}
                                       + {{2{product[21*(3+c)+20]}}, product[21*(3+c) +: 21]}
                                       + 23'd64;
            pair_high_next[23*c +: 23] = {{2{product[21*(6+c)+20]}}, product[21*(6+c) +: 21]}
                                       + {{2{product[21*(9+c)+20]}}, product[21*(9+c) +: 21]};
        end
    end

    always @(*) begin
        for (c = 0; c < 3; c = c + 1) begin
            total = $signed(pair_low[23*c +: 23]) + $signed(pair_high[23*c +: 23]);
            if (total < 23'sd0)
                color_next[12*c +: 12] = 12'd0;
            else if (total[22:19] != 4'd0)
                color_next[12*c +: 12] = 12'd4095;
            else
                color_next[12*c +: 12] = total[18:7];
        end
    end

    always @(posedge gclk) begin
        if (!rst_n || frame_abort) begin
            tap_valid     <= 1'b0;
            tap_x         <= 2'd0;
            tap_y         <= 2'd0;
            tap_alpha     <= 2'd0;
            tap_pixel     <= 144'd0;
            coef          <= 36'd0;
            product_valid <= 1'b0;
            product_x     <= 2'd0;
            product_y     <= 2'd0;
            product_alpha <= 2'd0;
            product       <= 252'd0;
            pair_valid    <= 1'b0;
            pair_x        <= 2'd0;
            pair_y        <= 2'd0;
            pair_alpha    <= 2'd0;
            pair_low      <= 69'd0;
            pair_high     <= 69'd0;
            pix_valid     <= 1'b0;
            pix_x         <= 2'd0;
            pix_y         <= 2'd0;
            pix_data      <= 38'd0;
        end else begin
            tap_valid <= issue;
            if (issue) begin
                tap_x     <= out_x[1:0];
                tap_y     <= out_y[1:0];
                tap_pixel <= window_next;
                tap_alpha <= alpha_next;
                if (h_bypass)
                    coef <= {9'd0, 9'd0, 9'd128, 9'd0};
                else
                    coef <= hcoef_rdata[35:0];
            end

            product_valid <= tap_valid;
            product_x     <= tap_x;
            product_y     <= tap_y;
            product_alpha <= tap_alpha;
            product       <= product_next;

            pair_valid <= product_valid;
            pair_x     <= product_x;
            pair_y     <= product_y;
            pair_alpha <= product_alpha;
            pair_low   <= pair_low_next;
            pair_high  <= pair_high_next;

            pix_valid <= pair_valid;
            pix_x     <= pair_x;
            pix_y     <= pair_y;
            pix_data  <= {pair_alpha, color_next};
        end
    end

endmodule
