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
    input             lb_wr_word,
    input      [7:0]  lb_wr_addr,
    input      [31:0] lb_wr_data,
    input      [3:0]  lb_head_mask,
    input     [127:0] lb_head_data,
    input             lb_wr_last,
    input             lb_row_end,
    output reg        vcoef_rd,
    output reg [4:0]  vcoef_phase,
    input      [45:0] vcoef_data,
    output reg        col_valid,
    output reg [37:0] col_data,
    output reg        col_last,
    input             col_credit,
    output reg        head_valid,
    output reg [37:0] head_data,
    input             head_taken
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

    // The next stripe's geometry is computed while the current one is
    // read, so that its first row is prepared as soon as the last row of
    // the current stripe has been taken
    reg         geometry_start;
    reg         geometry_ready;
    reg         last_stripe;
    reg  [12:0] x0;
    wire        geometry_done;

    // The next stripe's geometry may still be computed when a frame is
    // aborted; the abort stops it, so that its result cannot stand for the
    // next frame's first stripe
    wire        geometry_rst_n = rst_n && !frame_abort;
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

    // Slots per row are virtual columns; reads are the distinct line buffer
    // addresses. When scaling, the first four slots of a row are the head
    // and the rest the tail.
    reg  [8:0] stripe_tail_slots;
    reg  [2:0] stripe_tail_addr;
    reg  [8:0] stripe_tail_reads;
    reg  [7:0] stripe_head_addr;

    wire [15:0] slot_span  = last_column - first_column + 16'd1;
    wire [8:0]  last_addr  = ce[8:0] - cs[8:0];
    wire        lead       = first_column[15];
    wire [2:0]  tail_first = (last_addr < (lead ? 9'd3 : 9'd4)) ? last_addr[2:0] : (lead ? 3'd3 : 3'd4);

    // Address of head slot k: column first_column + k, clamped to the buffer
    function [1:0] head_address;
        input [1:0] slot;
        input       lead_slot;
        input [8:0] last;
        reg   [1:0] word;
        begin
            word = (lead_slot && (slot != 2'd0)) ? slot - 2'd1 : slot;
            head_address = ({7'd0, word} > last) ? last[1:0] : word;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Row preparation (vertical position and tap buffers)
    // ------------------------------------------------------------------------

    localparam PREP_IDLE  = 3'd0;
    localparam PREP_GEOM  = 3'd1;
    localparam PREP_STEP  = 3'd2;
    localparam PREP_MOVE  = 3'd3;
    localparam PREP_BUF   = 3'd4;
    localparam PREP_COEF  = 3'd5;   // coefficients on their way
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
    reg                   pend_last;

    wire [18:0] vfrac_sum = {3'b0, vfrac} + {1'b0, vstep};
    wire        start_row;
    reg         ready;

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
            pend_last      <= 1'b0;
            geometry_start <= 1'b0;
            geometry_ready <= 1'b0;
            last_stripe    <= 1'b0;
            x0             <= 13'd0;
            stripe_tail_slots <= 9'd0;
            stripe_tail_addr  <= 3'd0;
            stripe_tail_reads <= 9'd0;
            stripe_head_addr  <= 8'd0;
            vcoef_rd       <= 1'b0;
            vcoef_phase    <= 5'd0;
        end else begin
            geometry_start <= 1'b0;
            vcoef_rd       <= 1'b0;
            if (geometry_done)
                geometry_ready <= 1'b1;
            case (prep_state)
                PREP_IDLE: begin
                    if (frame_start) begin
                        x0             <= 13'd0;
                        pend_row       <= {13*VTAPS{1'b0}};
                        pend_buf       <= {3*VTAPS{1'b0}};
                        geometry_start <= 1'b1;
                        geometry_ready <= 1'b0;
                        last_stripe    <= 1'b0;
                        prep_state     <= PREP_GEOM;
                    end
                end

                PREP_GEOM: begin
                    if (geometry_ready) begin
                        geometry_ready <= 1'b0;
                        if (next_x0 < {1'b0, out_width}) begin
                            x0             <= next_x0[12:0];
                            geometry_start <= 1'b1;
                        end else begin
                            last_stripe <= 1'b1;
                        end
                        stripe_tail_slots <= h_bypass ? stripe_count[8:0] : slot_span[8:0] - 9'd4;
                        stripe_tail_addr  <= h_bypass ? 3'd0 : tail_first;
                        stripe_tail_reads <= last_addr + 9'd1 - (h_bypass ? 9'd0 : {6'd0, tail_first});
                        stripe_head_addr  <= {head_address(2'd3, lead, last_addr), head_address(2'd2, lead, last_addr),
                                              head_address(2'd1, lead, last_addr), head_address(2'd0, lead, last_addr)};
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

                // The row's coefficients are read here, so that they stand
                // in vcoef_data from the second cycle of PREP_WAIT, the
                // first in which the row can be taken
                PREP_BUF: begin
                    pend_buf    <= buffer_next;
                    pend_row    <= clamped_next;
                    pend_last   <= (prep_row == out_height - 13'd1);
                    vcoef_rd    <= !v_bypass;
                    vcoef_phase <= vfrac[15:11];
                    prep_state  <= PREP_COEF;
                end

                PREP_COEF: begin
                    prep_state <= PREP_WAIT;
                end

                PREP_WAIT: begin
                    if (start_row) begin
                        if (!pend_last) begin
                            prep_row   <= prep_row + 13'd1;
                            prep_state <= PREP_STEP;
                        end else if (!last_stripe) begin
                            pend_row       <= {13*VTAPS{1'b0}};
                            pend_buf       <= {VTAPS{base_next}};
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

    // A prepared row is ready once its last tap row is done, or is the row
    // whose last pixel the writer takes in this cycle: that pixel reaches
    // the macro and the head copies at the end of the next cycle, in which
    // the row is taken, and the row's first reads come a cycle later
    wire        written_plain  = lb_row_end ? ({1'b0, pend_last_row} <= done_plain)
                                            : ({1'b0, pend_last_row} < done_plain);
    wire        written_rebase = lb_row_end ? ({1'b0, pend_last_row} <= done_rebase)
                                            : ({1'b0, pend_last_row} < done_rebase);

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
    // Head copies
    // ------------------------------------------------------------------------

    // The first four words of every line buffer are kept in flops, so that
    // a row's first columns can be filtered while the single-port buffers
    // serve the previous row. When scaling, the words before the tail's
    // first address are written to the copies only.
    localparam COPY_BITS = $clog2(4 * BUFFERS);

    reg  [31:0] head_copy [0:4*BUFFERS-1];
    integer     h;

    always @(posedge gclk) begin
        if (!rst_n) begin
            for (h = 0; h < 4*BUFFERS; h = h + 1)
                head_copy[h] <= 32'd0;
        end else begin
            for (h = 0; h < 4; h = h + 1)
                if (lb_head_mask[h])
                    head_copy[4 * write_buf + h] <= lb_head_data[32*h +: 32];
        end
    end

    // ------------------------------------------------------------------------
    // Head lane
    // ------------------------------------------------------------------------

    // A prepared row is taken here first. When scaling, its first four
    // slots come from the head copies and go to the horizontal filter's
    // head queue; the row then passes to the tail lane for the rest.
    reg                 head_hold;
    reg  [2:0]          head_count;
    reg  [3*VTAPS-1:0]  head_buf;
    reg  [12:0]         head_first_row;
    reg                 head_last;
    reg  [7:0]          head_addr;
    reg  [8:0]          head_tail_slots;
    reg  [2:0]          head_tail_addr;
    reg  [8:0]          head_tail_reads;
    reg  [9*VTAPS-1:0]  head_coef;
    reg  [1:0]          heads_out;
    reg                 rebase_due;

    wire reading_idle;
    wire has_credit_now;

    wire head_busy  = !h_bypass && (head_count != 3'd4);
    // The next stripe's first row may be taken in the cycle of the rebase,
    // so that its first read follows the last read of the stripe before.
    // With no row held in the head lane the rebase is the tail lane's last
    // read of the stripe's last row, formed here from registers alone.
    wire rebase_read;
    wire take       = (prep_state == PREP_WAIT) && ready && !head_hold && !head_busy
                      && (!rebase_due || rebase_read) && (h_bypass || (heads_out != 2'd2));
    // The tail lane may take the row while its head is still issued, since
    // its own reads keep the row's buffers. A row without tail reads, or the
    // stripe's last row, whose last read releases every buffer, waits for
    // the head to end.
    wire head_issue = head_busy;
    wire head_early = (head_tail_reads > 9'd4) && !head_last;
    wire hand_ready = head_hold && reading_idle && (!head_busy || head_early);
    wire tail_start = hand_ready && has_credit_now && (head_tail_slots != 9'd0);
    wire tail_skip  = hand_ready && (head_tail_slots == 9'd0);
    wire hand       = tail_start || tail_skip;

    assign start_row = take;

    // Coefficients of the row taken, kept for both lanes
    reg  [9*VTAPS-1:0] coef_next;
    integer            j;

    always @(*) begin
        for (j = 0; j < VTAPS; j = j + 1) begin
            if (!v_bypass)
                coef_next[9*j +: 9] = vcoef_data[9*j +: 9];
            else if (j == OFF)
                coef_next[9*j +: 9] = 9'd128;
            else
                coef_next[9*j +: 9] = 9'd0;
        end
    end

    always @(posedge gclk) begin
        if (!rst_n || frame_abort) begin
            head_hold       <= 1'b0;
            head_count      <= 3'd4;
            head_buf        <= {3*VTAPS{1'b0}};
            head_first_row  <= 13'd0;
            head_last       <= 1'b0;
            head_addr       <= 8'd0;
            head_tail_slots <= 9'd0;
            head_tail_addr  <= 3'd0;
            head_tail_reads <= 9'd0;
            head_coef       <= {9*VTAPS{1'b0}};
            heads_out       <= 2'd0;
            rebase_due      <= 1'b0;
        end else begin
            heads_out     <= heads_out + {1'b0, take && !h_bypass} - {1'b0, head_taken};
            if (take) begin
                head_coef       <= coef_next;
                head_hold       <= 1'b1;
                head_count      <= h_bypass ? 3'd4 : 3'd0;
                head_buf        <= pend_buf;
                head_first_row  <= pend_first_row;
                head_last       <= pend_last;
                head_addr       <= stripe_head_addr;
                head_tail_slots <= stripe_tail_slots;
                head_tail_addr  <= stripe_tail_addr;
                head_tail_reads <= stripe_tail_reads;
            end else begin
                if (hand)
                    head_hold <= 1'b0;
                if (head_issue)
                    head_count <= head_count + 3'd1;
            end
            if (take && pend_last)
                rebase_due <= 1'b1;
            else if (rebase)
                rebase_due <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Tail lane
    // ------------------------------------------------------------------------

    reg                 reading;
    reg  [8:0]          slots_left;
    reg  [8:0]          reads_left;
    reg  [7:0]          read_next;
    reg  [3*VTAPS-1:0]  read_buf;
    reg  [12:0]         read_first_row;
    reg                 read_last;
    reg  [4:0]          credits;
    reg                 has_credit;

    wire       step       = reading && has_credit;

    assign reading_idle   = !reading;
    assign has_credit_now = has_credit;

    wire       issue      = tail_start || step;
    assign     rebase_read = step && (reads_left == 9'd1) && read_last;
    wire       read_now   = tail_start || (step && (reads_left != 9'd0));
    wire       last_read  = tail_start ? (head_tail_reads == 9'd1)
                                       : (step && (reads_left == 9'd1));
    wire       last_slot  = tail_start ? (head_tail_slots == 9'd1) : (step && (slots_left == 9'd1));
    wire [7:0] read_addr  = tail_start ? {5'd0, head_tail_addr} : read_next;

    wire [3*VTAPS-1:0] issue_buf = tail_start ? head_buf : read_buf;

    // A row without tail slots read its last column in the head lane
    assign rebase = (last_read && (tail_start ? head_last : read_last)) || (tail_skip && head_last);

    // State after this cycle
    wire        reading_next    = tail_start ? (head_tail_slots != 9'd1) : (reading && !last_slot);
    wire [8:0]  reads_left_next = tail_start ? head_tail_reads - 9'd1
                                             : reads_left - {8'd0, read_now};
    wire        reads_over_next = tail_start ? (head_tail_reads == 9'd1)
                                : read_now   ? (reads_left == 9'd1)
                                             : (reads_left == 9'd0);
    wire        reads_one_next  = tail_start ? (head_tail_reads == 9'd2)
                                : read_now   ? (reads_left == 9'd2)
                                             : (reads_left == 9'd1);
    wire [4:0]  credits_next    = credits - {4'd0, issue} + {4'd0, col_credit};
    wire        credit_next     = col_credit || (issue ? (credits != 5'd1) : has_credit);
    wire [12:0] first_row_next  = tail_start ? head_first_row : read_first_row;
    wire        read_last_next  = tail_start ? head_last : read_last;

    always @(posedge gclk) begin
        if (!rst_n || frame_abort) begin
            reading        <= 1'b0;
            slots_left     <= 9'd0;
            reads_left     <= 9'd0;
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
            credits    <= credits_next;
            has_credit <= credit_next;
            // While the rebase is due, the prepared row is the next stripe's
            // and is counted against the writer's rows of that stripe
            ready      <= (prep_state == PREP_WAIT) && !take
                          && (rebase_due ? written_rebase : written_plain);
            if (tail_start) begin
                slots_left     <= head_tail_slots - 9'd1;
                read_next      <= {5'd0, head_tail_addr} + 8'd1;
                read_buf       <= head_buf;
                read_first_row <= head_first_row;
                read_last      <= head_last;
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

    // Oldest source row still to be read, relative to the reader's stripe.
    // Rows wait in order: the tail lane's, the head lane's, the prepared one.
    reg  [13:0] keep_row;

    wire        pend_ready      = (prep_state == PREP_WAIT) && !take;
    wire        hold_next       = take || (head_hold && !hand);
    wire [12:0] hold_first_next = take ? pend_first_row : head_first_row;
    wire        reads_remain    = reading_next && !reads_over_next;
    wire [13:0] keep_row_next   = rebase       ? 14'd0 :
                                  reads_remain ? {1'b0, first_row_next} :
                                  hold_next    ? {1'b0, hold_first_next} :
                                  pend_ready   ? {1'b0, pend_first_row} :
                                                 keep_row;

    // The next slot is certain to be the row's last read, so a write may follow it
    wire        last_read_due = reading_next && reads_one_next && credit_next;

    // Room against each candidate release row, chosen late by the read state.
    // At a rebase the release row is zero, and no last read is due with it.
    wire        free_rebase    = (begun_rebase < BUFFERS_14);
    wire        free_stripe    = (begun_plain < stripe_rows + BUFFERS_14);
    wire        free_pend      = (begun_plain < {1'b0, pend_first_row} + BUFFERS_14);
    wire        free_hold      = (begun_plain < {1'b0, hold_first_next} + BUFFERS_14);
    wire        free_head      = (begun_plain < {1'b0, head_first_row} + BUFFERS_14);
    wire        free_read      = (begun_plain < {1'b0, read_first_row} + BUFFERS_14);
    wire        free_keep_row  = (begun_plain < keep_row + BUFFERS_14);
    wire        free_first     = tail_start     ? free_head : free_read;
    wire        free_following = read_last_next ? free_stripe :
                                 hold_next      ? free_hold :
                                 pend_ready     ? free_pend :
                                                  free_first;
    wire        free_keep      = reads_remain   ? free_first :
                                 hold_next      ? free_hold :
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
            wire write = lb_wr_word && (write_buf == INDEX);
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

    // Product of tap k, component c at 19 * (3 * k + c)
    function [57*VTAPS-1:0] tap_products;
        input [32*VTAPS-1:0] pixels;
        input [9*VTAPS-1:0]  weights;
        integer tap;
        integer part;
        begin
            for (tap = 0; tap < VTAPS; tap = tap + 1)
                for (part = 0; part < 3; part = part + 1)
                    tap_products[19*(3*tap+part) +: 19] = $signed({1'b0, pixels[32*tap+10*part +: 10]})
                                                        * $signed(weights[9*tap +: 9]);
        end
    endfunction

    // The products are reduced together before one carry-propagate add
    function [35:0] tap_color;
        input [57*VTAPS-1:0] products;
        integer tap;
        integer part;
        reg signed [22:0] total;
        begin
            for (part = 0; part < 3; part = part + 1) begin
                total = 23'sd16;
                for (tap = 0; tap < VTAPS; tap = tap + 1)
                    total = total + $signed({{4{products[19*(3*tap+part)+18]}}, products[19*(3*tap+part) +: 19]});
                if (total < 23'sd0)
                    tap_color[12*part +: 12] = 12'd0;
                else if (total[22:17] != 6'd0)
                    tap_color[12*part +: 12] = 12'd4095;
                else
                    tap_color[12*part +: 12] = total[16:5];
            end
        end
    endfunction

    // Tail lane, stage 1: slot tags while the buffers read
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
            tag_first <= tail_start;
            tag_last  <= last_slot;
            tag_buf   <= issue_buf;

            // Dup slots keep the previous taps, which repeats a clamped column
            tap_valid <= tag_valid;
            tap_last  <= tag_last;
            if (tag_read)
                tap_pixel <= tap_select;
            if (tag_first)
                coef <= head_coef;

            product_valid <= tap_valid;
            product_last  <= tap_last;
            product_alpha <= tap_pixel[32*OFF+30 +: 2];
            product       <= tap_products(tap_pixel, coef);

            col_valid <= product_valid;
            col_last  <= product_last;
            col_data  <= {product_alpha, tap_color(product)};
        end
    end

    // Head lane, stage 1: tap pixels from the head copies
    reg                 head_tap_valid;
    reg  [32*VTAPS-1:0] head_tap_pixel;

    // Stage 2: products
    reg                 head_product_valid;
    reg  [1:0]          head_product_alpha;
    reg  [57*VTAPS-1:0] head_product;

    reg  [32*VTAPS-1:0] head_select;
    reg  [1:0]          head_word;
    reg  [4:0]          copy_read;
    integer             m;

    always @(*) begin
        head_word = head_addr[2*head_count[1:0] +: 2];
        for (m = 0; m < VTAPS; m = m + 1) begin
            copy_read = {head_buf[3*m +: 3], head_word};
            head_select[32*m +: 32] = head_copy[copy_read[COPY_BITS-1:0]];
        end
    end

    always @(posedge gclk) begin
        if (!rst_n || frame_abort) begin
            head_tap_valid     <= 1'b0;
            head_tap_pixel     <= {32*VTAPS{1'b0}};
            head_product_valid <= 1'b0;
            head_product_alpha <= 2'd0;
            head_product       <= {57*VTAPS{1'b0}};
            head_valid         <= 1'b0;
            head_data          <= 38'd0;
        end else begin
            head_tap_valid <= head_issue;
            if (head_issue)
                head_tap_pixel <= head_select;

            head_product_valid <= head_tap_valid;
            head_product_alpha <= head_tap_pixel[32*OFF+30 +: 2];
            head_product       <= tap_products(head_tap_pixel, head_coef);

            head_valid <= head_product_valid;
            head_data  <= {head_product_alpha, tap_color(head_product)};
        end
    end

endmodule
