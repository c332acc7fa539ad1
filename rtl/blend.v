// ============================================================================
// blend.v
// Alpha blend with the destination and ordered dither
// ============================================================================

module blend (
    input              clk,
    input              rst_n,
    input              active,
    input              scan_en,
    input              frame_start,
    input              frame_abort,
    input      [4:0]   cfg_ctrl,
    input      [7:0]   cfg_galpha,
    input              cl_valid,
    input      [37:0]  cl_data,
    input      [1:0]   cl_x,
    input      [1:0]   cl_y,
    input              pix_issue,
    output reg         dst_room,
    output reg         dst_pop,
    input      [127:0] dst_data,
    input      [6:0]   dst_level,
    output reg         bl_valid,
    output reg [31:0]  bl_pixel
);

    wire gclk;

    clock_gate u_cg (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // ------------------------------------------------------------------------
    // Frame settings
    // ------------------------------------------------------------------------

    reg       blend_enable;
    reg       alpha_dst;
    reg       dither_enable;
    reg [7:0] galpha;

    always @(posedge gclk)
        if (!rst_n) begin
            blend_enable  <= 1'b0;
            alpha_dst     <= 1'b0;
            dither_enable <= 1'b0;
            galpha        <= 8'd0;
        end else if (frame_start) begin
            blend_enable  <= cfg_ctrl[0];
            alpha_dst     <= cfg_ctrl[1];
            dither_enable <= cfg_ctrl[2];
            galpha        <= cfg_galpha;
        end

    // ------------------------------------------------------------------------
    // Alpha for each A2 value
    // ------------------------------------------------------------------------

    wire [8:0]  galpha_plus = {1'b0, galpha} + 9'd1;
    wire [15:0] alpha_full1 = galpha_plus * 7'd85;
    wire [15:0] alpha_full2 = galpha_plus * 8'd170;
    wire [15:0] alpha_full3 = galpha_plus * 8'd255;

    reg [7:0] alpha1;
    reg [7:0] alpha2;
    reg [7:0] alpha3;

    always @(posedge gclk)
        if (!rst_n) begin
            alpha1 <= 8'd0;
            alpha2 <= 8'd0;
            alpha3 <= 8'd0;
        end else begin
            alpha1 <= alpha_full1[15:8];
            alpha2 <= alpha_full2[15:8];
            alpha3 <= alpha_full3[15:8];
        end

    // ------------------------------------------------------------------------
    // Destination entries
    // ------------------------------------------------------------------------

    // Entries are popped ahead into two slots, so that an entry is held by
    // the time its first pixel arrives: its read data comes straight from the
    // FIFO macro and is registered here before use.
    reg [127:0] slot0;
    reg [127:0] slot1;
    reg         write_slot;
    reg         read_slot;
    reg [1:0]   pixel_index;
    reg [1:0]   reserved;
    reg         arrive;

    wire       consume = cl_valid && blend_enable;
    wire       retire  = consume && (pixel_index == 2'd3);
    wire [1:0] reserved_next = reserved + {1'b0, dst_pop} - {1'b0, retire};
    wire       pop_next = blend_enable && (dst_level > {6'd0, dst_pop}) && (reserved_next < 2'd2);

    always @(posedge gclk)
        if (!rst_n || frame_abort || frame_start) begin
            dst_pop     <= 1'b0;
            arrive      <= 1'b0;
            reserved    <= 2'd0;
            write_slot  <= 1'b0;
            read_slot   <= 1'b0;
            pixel_index <= 2'd0;
        end else begin
            dst_pop  <= pop_next;
            arrive   <= dst_pop;
            reserved <= reserved_next;
            if (arrive)
                write_slot <= !write_slot;
            if (retire)
                read_slot <= !read_slot;
            if (consume)
                pixel_index <= pixel_index + 2'd1;
        end

    always @(posedge gclk)
        if (!rst_n) begin
            slot0 <= 128'd0;
            slot1 <= 128'd0;
        end else if (arrive) begin
            if (write_slot)
                slot1 <= dst_data;
            else
                slot0 <= dst_data;
        end

    // ------------------------------------------------------------------------
    // Destination room
    // ------------------------------------------------------------------------

    // Pixels issued less four per popped entry; it goes below zero by at most
    // the eight pixels held in the slots. The room counts the pixel that may
    // be issued next and nothing more. A wider margin would hold back the
    // frame's last pixels for good, because no destination entry follows
    // them. The count includes this cycle's issue, so the margin of one is
    // exact while u_hscale issues in the cycle that it sees dst_room.
    // Both outcomes of the issue are formed first, since pix_issue comes
    // late in the cycle.
    reg  [9:0]  deficit;
    wire [9:0]  deficit_idle  = deficit - {7'd0, dst_pop, 2'b00};
    wire [9:0]  deficit_issue = deficit + 10'd1 - {7'd0, dst_pop, 2'b00};
    wire [9:0]  deficit_next  = pix_issue ? deficit_issue : deficit_idle;
    wire [10:0] demand_idle   = {deficit[9], deficit} + 11'd1;
    wire [10:0] demand_issue  = {deficit[9], deficit} + 11'd2;
    wire [10:0] supply        = {2'b00, dst_level, 2'b00};
    wire        room_idle     = ($signed(demand_idle) <= $signed(supply));
    wire        room_issue    = ($signed(demand_issue) <= $signed(supply));

    always @(posedge gclk)
        if (!rst_n) begin
            deficit  <= 10'd0;
            dst_room <= 1'b0;
        end else if (frame_abort || frame_start) begin
            deficit  <= 10'd0;
            dst_room <= !(frame_start && cfg_ctrl[0]);
        end else begin
            deficit  <= deficit_next;
            dst_room <= !blend_enable || (pix_issue ? room_issue : room_idle);
        end

    // ------------------------------------------------------------------------
    // Stage 1: operands
    // ------------------------------------------------------------------------

    wire [127:0] entry      = read_slot ? slot1 : slot0;
    wire [31:0]  dst_pixel  = entry[32*pixel_index +: 32];
    wire [1:0]   alpha_code = alpha_dst ? dst_pixel[31:30] : cl_data[37:36];

    reg [7:0] alpha_pick;

    always @(*)
        case (alpha_code)
            2'd0:    alpha_pick = 8'd0;
            2'd1:    alpha_pick = alpha1;
            2'd2:    alpha_pick = alpha2;
            default: alpha_pick = alpha3;
        endcase

    reg [3:0] threshold;

    always @(*)
        case ({cl_y, cl_x})
            4'h0:    threshold = 4'd0;
            4'h1:    threshold = 4'd8;
            4'h2:    threshold = 4'd2;
            4'h3:    threshold = 4'd10;
            4'h4:    threshold = 4'd12;
            4'h5:    threshold = 4'd4;
            4'h6:    threshold = 4'd14;
            4'h7:    threshold = 4'd6;
            4'h8:    threshold = 4'd3;
            4'h9:    threshold = 4'd11;
            4'hA:    threshold = 4'd1;
            4'hB:    threshold = 4'd9;
            4'hC:    threshold = 4'd15;
            4'hD:    threshold = 4'd7;
            4'hE:    threshold = 4'd13;
            default: threshold = 4'd5;
        endcase

    reg        valid1;
    reg [1:0]  alpha_out1;
    reg [7:0]  weight1;
    reg [3:0]  threshold1;
    reg [35:0] base1;
    reg [38:0] diff1;

    genvar c;

    // Without blend the destination is replaced by the source and the weight
    // is zero, so the arithmetic below returns the source unchanged. Without
    // dither the threshold 8 gives the plain rounding (c + 2) >> 2.
    generate
        for (c = 0; c < 3; c = c + 1) begin : operand
            wire [11:0] source      = cl_data[12*c +: 12];
            wire [11:0] destination = blend_enable ? {dst_pixel[10*c +: 10], 2'b00} : source;
            wire [12:0] difference  = {1'b0, source} - {1'b0, destination};

            always @(posedge gclk)
                if (!rst_n) begin
                    base1[12*c +: 12] <= 12'd0;
                    diff1[13*c +: 13] <= 13'd0;
                end else begin
                    base1[12*c +: 12] <= destination;
                    diff1[13*c +: 13] <= difference;
                end
        end
    endgenerate

    always @(posedge gclk)
        if (!rst_n || frame_abort)
            valid1 <= 1'b0;
        else
            valid1 <= cl_valid;

    always @(posedge gclk)
        if (!rst_n) begin
            alpha_out1 <= 2'd0;
            weight1    <= 8'd0;
            threshold1 <= 4'd0;
        end else begin
            alpha_out1 <= blend_enable ? dst_pixel[31:30] : cl_data[37:36];
            weight1    <= blend_enable ? alpha_pick : 8'd0;
            threshold1 <= dither_enable ? threshold : 4'd8;
        end

    // ------------------------------------------------------------------------
    // Stage 2: weighted difference
    // ------------------------------------------------------------------------

    reg        valid2;
    reg [1:0]  alpha_out2;
    reg [3:0]  threshold2;
    reg [35:0] base2;
    reg [38:0] delta2;

    generate
        for (c = 0; c < 3; c = c + 1) begin : weigh
            wire signed [12:0] difference = diff1[13*c +: 13];
            wire signed [8:0]  weight     = {1'b0, weight1};
            wire signed [21:0] scaled     = weight * difference + 22'sd128;

            always @(posedge gclk)
                if (!rst_n)
                    delta2[13*c +: 13] <= 13'd0;
                else
                    delta2[13*c +: 13] <= scaled[20:8];
        end
    endgenerate

    always @(posedge gclk)
        if (!rst_n || frame_abort)
            valid2 <= 1'b0;
        else
            valid2 <= valid1;

    always @(posedge gclk)
        if (!rst_n) begin
            alpha_out2 <= 2'd0;
            threshold2 <= 4'd0;
            base2      <= 36'd0;
        end else begin
            alpha_out2 <= alpha_out1;
            threshold2 <= threshold1;
            base2      <= base1;
        end

    // ------------------------------------------------------------------------
    // Stage 3: blend sum and dither
    // ------------------------------------------------------------------------

    // The blend result stays inside 0 to 4095 because the weight is below
    // one, so only the sum with the threshold needs a limit.
    wire [29:0] color_out;

    generate
        for (c = 0; c < 3; c = c + 1) begin : finish
            wire [14:0] dithered = {1'b0, base2[12*c +: 12], 2'b00}
                                 + {delta2[13*c +: 13], 2'b00}
                                 + {11'd0, threshold2};

            assign color_out[10*c +: 10] = dithered[14] ? 10'd1023 : dithered[13:4];
        end
    endgenerate

    always @(posedge gclk)
        if (!rst_n || frame_abort)
            bl_valid <= 1'b0;
        else
            bl_valid <= valid2;

    always @(posedge gclk)
        if (!rst_n)
            bl_pixel <= 32'd0;
        else
            bl_pixel <= {alpha_out2, color_out};

endmodule
