// ============================================================================
// vscale.v
// Line buffers and vertical filter
// ============================================================================

module vscale #(
    parameter VTAPS = 3
) (
    input             clk,
    input             rst_n,
    input             active,
    input             scan_en,
    input             frame_start,
    input             frame_abort,
    input      [12:0] cfg_src_width,
    input      [12:0] cfg_src_height,
    input      [12:0] cfg_out_width,
    input      [12:0] cfg_out_height,
    input      [17:0] cfg_hstep,
    input      [17:0] cfg_vstep,
    input      [9:0]  cfg_stripe_width,
    output reg        lb_row_free,
    input             lb_wr_en,
    input      [7:0]  lb_wr_addr,
    input      [31:0] lb_wr_data,
    input             lb_wr_last,
    output reg        vcoef_rd,
    output reg [4:0]  vcoef_phase,
    input      [45:0] vcoef_data,
    output reg        col_valid,
    output reg [37:0] col_data,
    output reg        col_last,
    input             col_credit
);

    localparam BUFFERS = VTAPS + 1;
    localparam OFF     = (VTAPS - 1) / 2;

    localparam [13:0] BUFFERS_14 = BUFFERS;
    localparam [2:0]  LAST_BUF   = BUFFERS - 1;
    localparam [3:0]  BUFFERS_4  = BUFFERS;
    localparam [16:0] OFF_17     = OFF;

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

    wire h_bypass = (hstep == 18'h10000);
    wire v_bypass = (vstep == 18'h10000);

    // ------------------------------------------------------------------------
    // Stripe geometry
    // ------------------------------------------------------------------------

    reg         geometry_start;
    reg  [12:0] x0;
    wire        geometry_done;
    wire [9:0]  stripe_count;
    wire [15:0] first_column;
    wire [15:0] last_column;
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
        .n            (stripe_count),
        .cfirst       (first_column),
        .clast        (last_column),
        .cs           (cs),
        .ce           (ce),
        .p0           (),
        .rl           (rl)
    );

    wire [13:0] next_x0     = {1'b0, x0} + {4'b0, stripe_width};
    wire [13:0] stripe_rows = {1'b0, rl} + 14'd1;

    // Slots per row are virtual columns; reads are the distinct line buffer addresses
    reg  [8:0] stripe_slots;
    reg  [8:0] stripe_reads;
    reg        stripe_lead;

    wire [15:0] slot_span = last_column - first_column + 16'd1;

    // ------------------------------------------------------------------------
    // Row preparation (vertical position and tap buffers)
    // ------------------------------------------------------------------------

    localparam PREP_IDLE  = 3'd0;
    localparam PREP_GEOM  = 3'd1;
    localparam PREP_STEP  = 3'd2;
    localparam PREP_MOVE  = 3'd3;
    localparam PREP_BUF   = 3'd4;
    localparam PREP_COEF  = 3'd5;
    localparam PREP_WAIT  = 3'd6;

    // Kept in its written encoding, so that the netlist's state
    // registers keep the RTL's names and bits.
    (* fsm_encoding = "none" *) reg  [2:0]            prep_state;
    reg  [12:0]           prep_row;
    reg  [15:0]           vfrac;
    reg  [2:0]            advance;
    reg  signed [16:0]    position;
    reg  [13*VTAPS-1:0]   pend_row;
    reg  [3*VTAPS-1:0]    pend_buf;
    reg  [4:0]            pend_phase;
    reg                   pend_last;

    wire [18:0] vfrac_sum = {3'b0, vfrac} + {1'b0, vstep};
    wire        start_row;

    wire [12:0] pend_first_row = pend_row[12:0];
    wire [12:0] pend_last_row  = pend_row[13*VTAPS-1 -: 13];
    wire [2:0]  pend_last_buf  = pend_buf[3*VTAPS-1 -: 3];
    wire [2:0]  base_next      = (pend_last_buf == LAST_BUF) ? 3'd0 : pend_last_buf + 3'd1;

    // Clamped tap rows and their buffers for the row being prepared
    reg  [13*VTAPS-1:0]   clamped_next;
    reg  [3*VTAPS-1:0]    buffer_next;
    reg  signed [16:0]    tap_position;
    reg  [3:0]            buffer_sum;
    integer i;

    always @(*) begin
        for (i = 0; i < VTAPS; i = i + 1) begin
            tap_position = v_bypass ? position : position + i[16:0];
            if (tap_position < 17'sd0)
                clamped_next[13*i +: 13] = 13'd0;
            else if (tap_position > $signed({4'd0, src_height}) - 17'sd1)
                clamped_next[13*i +: 13] = src_height - 13'd1;
            else
                clamped_next[13*i +: 13] = tap_position[12:0];

            buffer_sum = {1'b0, pend_buf[3*i +: 3]}
                       + {1'b0, clamped_next[13*i +: 3] - pend_row[13*i +: 3]};
            if (buffer_sum >= BUFFERS_4)
                buffer_next[3*i +: 3] = buffer_sum[2:0] - BUFFERS_4[2:0];
            else
                buffer_next[3*i +: 3] = buffer_sum[2:0];
        end
    end

    always @(posedge gclk) begin
        if (!rst_n || frame_abort) begin
            prep_state     <= PREP_IDLE;
            prep_row       <= 13'd0;
            vfrac          <= 16'd0;
            advance        <= 3'd0;
            position       <= 17'sd0;
            pend_row       <= {13*VTAPS{1'b0}};
            pend_buf       <= {3*VTAPS{1'b0}};
            pend_phase     <= 5'd0;
            pend_last      <= 1'b0;
            geometry_start <= 1'b0;
            x0             <= 13'd0;
            stripe_slots   <= 9'd0;
            stripe_reads   <= 9'd0;
            stripe_lead    <= 1'b0;
            vcoef_rd       <= 1'b0;
            vcoef_phase    <= 5'd0;
        end else begin
            geometry_start <= 1'b0;
            vcoef_rd       <= 1'b0;
            case (prep_state)
                PREP_IDLE: begin
                    if (frame_start) begin
                        x0             <= 13'd0;
                        pend_row       <= {13*VTAPS{1'b0}};
                        pend_buf       <= {3*VTAPS{1'b0}};
                        geometry_start <= 1'b1;
                        prep_state     <= PREP_GEOM;
                    end
                end

                PREP_GEOM: begin
                    if (geometry_done) begin
                        stripe_slots <= h_bypass ? stripe_count[8:0] : slot_span[8:0];
                        stripe_reads <= ce[8:0] - cs[8:0] + 9'd1;
                        stripe_lead  <= first_column[15];
                        prep_row     <= 13'd0;
                        vfrac        <= 16'd0;
                        position     <= v_bypass ? 17'sd0 : -$signed(OFF_17);
                        prep_state   <= PREP_STEP;
                    end
                end

                PREP_STEP: begin
                    if (prep_row == 13'd0) begin
                        advance <= 3'd0;
                    end else begin
                        advance <= vfrac_sum[18:16];
                        vfrac   <= vfrac_sum[15:0];
                    end
                    prep_state <= PREP_MOVE;
                end

                PREP_MOVE: begin
                    position   <= position + $signed({14'd0, advance});
                    prep_state <= PREP_BUF;
                end

                PREP_BUF: begin
                    pend_buf   <= buffer_next;
                    pend_row   <= clamped_next;
                    pend_phase <= vfrac[15:11];
                    pend_last  <= (prep_row == out_height - 13'd1);
                    prep_state <= PREP_COEF;
                end

                PREP_COEF: begin
                    vcoef_rd    <= !v_bypass;
                    vcoef_phase <= pend_phase;
                    prep_state  <= PREP_WAIT;
                end

                PREP_WAIT: begin
                    if (start_row) begin
                        if (!pend_last) begin
                            prep_row   <= prep_row + 13'd1;
                            prep_state <= PREP_STEP;
                        end else if (next_x0 < {1'b0, out_width}) begin
                            x0             <= next_x0[12:0];
                            pend_row       <= {13*VTAPS{1'b0}};
                            pend_buf       <= {VTAPS{base_next}};
                            geometry_start <= 1'b1;
                            prep_state     <= PREP_GEOM;
                        end else begin
                            prep_state <= PREP_IDLE;
                        end
                    end
                end

                default: prep_state <= PREP_IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Writer position (rows relative to the reader's stripe)
    // ------------------------------------------------------------------------

    reg  [2:0]  write_buf;
    reg         write_in_row;
    reg  [13:0] rows_done;
    reg  [13:0] rows_begun;

    wire        row_begin = lb_wr_en && !write_in_row;
    wire        row_done  = lb_wr_en && lb_wr_last;
    wire        rebase;

    // Both outcomes of the rebase are formed first, since it comes late
    wire [13:0] done_plain      = rows_done + {13'd0, row_done};
    wire [13:0] done_rebase     = done_plain - stripe_rows;
    wire [13:0] begun_plain     = rows_begun + {13'd0, row_begin};
    wire [13:0] begun_rebase    = begun_plain - stripe_rows;
    wire [13:0] rows_done_next  = rebase ? done_rebase : done_plain;
    wire [13:0] rows_begun_next = rebase ? begun_rebase : begun_plain;

    always @(posedge gclk) begin
        if (!rst_n || frame_abort || frame_start) begin
            write_buf    <= 3'd0;
            write_in_row <= 1'b0;
            rows_done    <= 14'd0;
            rows_begun   <= 14'd0;
        end else begin
            rows_done  <= rows_done_next;
            rows_begun <= rows_begun_next;
            if (lb_wr_en)
                write_in_row <= !lb_wr_last;
            if (row_done)
                write_buf <= (write_buf == LAST_BUF) ? 3'd0 : write_buf + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Reader
    // ------------------------------------------------------------------------

    reg                 reading;
    reg  [8:0]          slots_left;
    reg  [8:0]          reads_left;
    reg                 lead_left;
    reg  [7:0]          read_next;
    reg  [3*VTAPS-1:0]  read_buf;
    reg  [12:0]         read_first_row;
    reg                 read_last;
    reg  [4:0]          credits;
    reg                 has_credit;
    reg                 ready;

    wire       step       = reading && has_credit;

    assign start_row = !reading && ready && has_credit;

    wire       issue      = start_row || step;
    wire       read_now   = start_row || (step && !lead_left && (reads_left != 9'd0));
    wire       last_read  = start_row ? (stripe_reads == 9'd1)
                                      : (step && !lead_left && (reads_left == 9'd1));
    wire       last_slot  = start_row ? (stripe_slots == 9'd1) : (step && (slots_left == 9'd1));
    wire [7:0] read_addr  = start_row ? 8'd0 : read_next;

    wire [3*VTAPS-1:0] issue_buf = start_row ? pend_buf : read_buf;

    assign rebase = last_read && (start_row ? pend_last : read_last);

    // State after this cycle
    wire        reading_next    = start_row ? (stripe_slots != 9'd1) : (reading && !last_slot);
    wire [8:0]  reads_left_next = start_row ? stripe_reads - 9'd1
                                            : reads_left - {8'd0, read_now};
    wire        reads_over_next = start_row ? (stripe_reads == 9'd1)
                                : read_now  ? (reads_left == 9'd1)
                                            : (reads_left == 9'd0);
    wire        reads_one_next  = start_row ? (stripe_reads == 9'd2)
                                : read_now  ? (reads_left == 9'd2)
                                            : (reads_left == 9'd1);
    wire        lead_left_next  = start_row ? stripe_lead : (lead_left && !step);
    wire [4:0]  credits_next    = credits - {4'd0, issue} + {4'd0, col_credit};
    wire        credit_next     = col_credit || (issue ? (credits != 5'd1) : has_credit);
    wire [12:0] first_row_next  = start_row ? pend_first_row : read_first_row;
    wire        read_last_next  = start_row ? pend_last : read_last;

    always @(posedge gclk) begin
        if (!rst_n || frame_abort) begin
            reading        <= 1'b0;
            slots_left     <= 9'd0;
            reads_left     <= 9'd0;
            lead_left      <= 1'b0;
            read_next      <= 8'd0;
            read_buf       <= {3*VTAPS{1'b0}};
            read_first_row <= 13'd0;
            read_last      <= 1'b0;
            credits        <= 5'd16;
            has_credit     <= 1'b1;
            ready          <= 1'b0;
        end else begin
            reading    <= reading_next;
            reads_left <= reads_left_next;
            lead_left  <= lead_left_next;
            credits    <= credits_next;
            has_credit <= credit_next;
            ready      <= (prep_state == PREP_WAIT) && !start_row
                          && (rebase ? ({1'b0, pend_last_row} < done_rebase)
                                     : ({1'b0, pend_last_row} < done_plain));
            if (start_row) begin
                slots_left     <= stripe_slots - 9'd1;
                read_next      <= 8'd1;
                read_buf       <= pend_buf;
                read_first_row <= pend_first_row;
                read_last      <= pend_last;
            end else if (step) begin
                slots_left <= slots_left - 9'd1;
                if (read_now)
                    read_next <= read_next + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Buffer release
    // ------------------------------------------------------------------------

    // Oldest source row still to be read, relative to the reader's stripe
    reg  [13:0] keep_row;

    wire        pend_ready   = (prep_state == PREP_WAIT) && !start_row;
    wire        reads_remain = reading_next && !reads_over_next;
    wire [13:0] keep_row_next = rebase       ? 14'd0 :
                                reads_remain ? {1'b0, first_row_next} :
                                pend_ready   ? {1'b0, pend_first_row} :
                                               keep_row;

    // The next slot is certain to be the row's last read, so a write may follow it
    wire        last_read_due = reading_next && !lead_left_next && reads_one_next && credit_next;

    // Room against each candidate release row, chosen late by the read state.
    // At a rebase the release row is zero, and no last read is due with it.
    wire        free_rebase    = (begun_rebase < BUFFERS_14);
    wire        free_stripe    = (begun_plain < stripe_rows + BUFFERS_14);
    wire        free_pend      = (begun_plain < {1'b0, pend_first_row} + BUFFERS_14);
    wire        free_read      = (begun_plain < {1'b0, read_first_row} + BUFFERS_14);
    wire        free_keep_row  = (begun_plain < keep_row + BUFFERS_14);
    wire        free_first     = start_row      ? free_pend : free_read;
    wire        free_following = read_last_next ? free_stripe :
                                 pend_ready     ? free_pend :
                                                  free_first;
    wire        free_keep      = reads_remain   ? free_first :
                                 pend_ready     ? free_pend :
                                                  free_keep_row;

    always @(posedge gclk) begin
        if (!rst_n || frame_abort || frame_start) begin
            keep_row    <= 14'd0;
            lb_row_free <= 1'b1;
        end else begin
            keep_row    <= keep_row_next;
            lb_row_free <= rebase        ? free_rebase :
                           last_read_due ? free_following :
                                           free_keep;
        end
    end

    // ------------------------------------------------------------------------
    // Line buffers
    // ------------------------------------------------------------------------

    wire [32*BUFFERS-1:0] line_data;

    genvar b;
    generate
        for (b = 0; b < BUFFERS; b = b + 1) begin : g_line
            localparam [2:0] INDEX = b;

            reg  used;
            wire write = lb_wr_en && (write_buf == INDEX);
            wire read  = read_now && used;

            integer t;
            always @(*) begin
                used = 1'b0;
                for (t = 0; t < VTAPS; t = t + 1)
                    if (issue_buf[3*t +: 3] == INDEX)
                        used = 1'b1;
            end

            sram_256x32 u_line (
                .clk   (gclk),
                .ce    (write || read),
                .we    (write),
                .addr  (write ? lb_wr_addr : read_addr),
                .wdata (lb_wr_data),
                .rdata (line_data[32*b +: 32])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Vertical filter
    // ------------------------------------------------------------------------

    // Stage 1: slot tags while the buffers read
    reg                 tag_valid;
    reg                 tag_read;
    reg                 tag_first;
    reg                 tag_last;
    reg  [3*VTAPS-1:0]  tag_buf;

    // Stage 2: tap pixels and coefficients
    reg                 tap_valid;
    reg                 tap_last;
    reg  [32*VTAPS-1:0] tap_pixel;
    reg  [9*VTAPS-1:0]  coef;

    // Stage 3: products
    reg                 product_valid;
    reg                 product_last;
    reg  [1:0]          product_alpha;
    reg  [57*VTAPS-1:0] product;

    reg  [32*VTAPS-1:0] tap_select;
    reg  [57*VTAPS-1:0] product_next;
    reg  [35:0]         color_next;
    reg  signed [22:0]  total;
    integer k;
    integer c;

    always @(*) begin
        for (k = 0; k < VTAPS; k = k + 1) begin
            tap_select[32*k +: 32] = 32'd0;
            for (c = 0; c < BUFFERS; c = c + 1)
                if (tag_buf[3*k +: 3] == c[2:0])
                    tap_select[32*k +: 32] = line_data[32*c +: 32];
        end
    end

    // Product of tap k, component c at 19 * (3 * k + c)
    always @(*) begin
        for (k = 0; k < VTAPS; k = k + 1)
            for (c = 0; c < 3; c = c + 1)
                product_next[19*(3*k+c) +: 19] = $signed({1'b0, tap_pixel[32*k+10*c +: 10]})
                                               * $signed(coef[9*k +: 9]);
    end

    // The products are reduced together before one carry-propagate add
    always @(*) begin
        for (c = 0; c < 3; c = c + 1) begin
            total = 23'sd16;
            for (k = 0; k < VTAPS; k = k + 1)
                total = total + $signed({{4{product[19*(3*k+c)+18]}}, product[19*(3*k+c) +: 19]});
            if (total < 23'sd0)
                color_next[12*c +: 12] = 12'd0;
            else if (total[22:17] != 6'd0)
                color_next[12*c +: 12] = 12'd4095;
            else
                color_next[12*c +: 12] = total[16:5];
        end
    end

    always @(posedge gclk) begin
        if (!rst_n || frame_abort) begin
            tag_valid     <= 1'b0;
            tag_read      <= 1'b0;
            tag_first     <= 1'b0;
            tag_last      <= 1'b0;
            tag_buf       <= {3*VTAPS{1'b0}};
            tap_valid     <= 1'b0;
            tap_last      <= 1'b0;
            tap_pixel     <= {32*VTAPS{1'b0}};
            coef          <= {9*VTAPS{1'b0}};
            product_valid <= 1'b0;
            product_last  <= 1'b0;
            product_alpha <= 2'd0;
            product       <= {57*VTAPS{1'b0}};
            col_valid     <= 1'b0;
            col_last      <= 1'b0;
            col_data      <= 38'd0;
        end else begin
            tag_valid <= issue;
            tag_read  <= read_now;
            tag_first <= start_row;
            tag_last  <= last_slot;
            tag_buf   <= issue_buf;

            // Dup slots keep the previous taps, which repeats a clamped column
            tap_valid <= tag_valid;
            tap_last  <= tag_last;
            if (tag_read)
                tap_pixel <= tap_select;
            if (tag_first) begin
                for (k = 0; k < VTAPS; k = k + 1) begin
                    if (!v_bypass)
                        coef[9*k +: 9] <= vcoef_data[9*k +: 9];
                    else if (k == OFF)
                        coef[9*k +: 9] <= 9'd128;
                    else
                        coef[9*k +: 9] <= 9'd0;
                end
            end

            product_valid <= tap_valid;
            product_last  <= tap_last;
            product_alpha <= tap_pixel[32*OFF+30 +: 2];
            product       <= product_next;

            col_valid <= product_valid;
            col_last  <= product_last;
            col_data  <= {product_alpha, color_next};
        end
    end

endmodule
