// ============================================================================
// pack.v
// Output pixels to 256-bit tile-row beats
// ============================================================================

module pack (
    input              clk,
    input              rst_n,
    input              active,
    input              scan_en,
    input              frame_start,
    input              frame_abort,
    input      [12:0]  cfg_out_width,
    input      [12:0]  cfg_out_height,
    input              bl_valid,
    input      [31:0]  bl_pixel,
    input              pix_issue,
    output reg         out_room,
    output reg         out_push,
    output reg [255:0] out_data,
    input      [6:0]   out_level,
    output reg         pack_done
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

    reg [9:0] row_beats;

    always @(posedge gclk)
        if (!rst_n)
            row_beats <= 10'd0;
        else if (frame_start)
            row_beats <= cfg_out_width[12:3];

    // ------------------------------------------------------------------------
    // Beat assembly
    // ------------------------------------------------------------------------

    reg [2:0] pixel_count;

    always @(posedge gclk)
        if (!rst_n || frame_abort || frame_start) begin
            pixel_count <= 3'd0;
            out_push    <= 1'b0;
        end else begin
            out_push <= bl_valid && (pixel_count == 3'd7);
            if (bl_valid)
                pixel_count <= pixel_count + 3'd1;
        end

    // The first pixel of a beat shifts down to bits [31:0] as the other
    // seven arrive.
    always @(posedge gclk)
        if (!rst_n)
            out_data <= 256'd0;
        else if (bl_valid)
            out_data <= {bl_pixel, out_data[255:32]};

    // ------------------------------------------------------------------------
    // Output room
    // ------------------------------------------------------------------------

    // Pixels issued and not yet pushed in a beat; a push is seen in out_level
    // one cycle after it, when this count has dropped by eight.
    reg  [9:0]  in_flight;
    wire [10:0] demand = {1'b0, in_flight} + {10'd0, pix_issue} + 11'd16;
    wire [10:0] supply = {1'b0, 7'd64 - out_level, 3'b000};

    always @(posedge gclk)
        if (!rst_n) begin
            in_flight <= 10'd0;
            out_room  <= 1'b0;
        end else if (frame_abort || frame_start) begin
            in_flight <= 10'd0;
            out_room  <= 1'b1;
        end else begin
            in_flight <= in_flight + {9'd0, pix_issue} - {6'd0, out_push, 3'b000};
            out_room  <= demand <= supply;
        end

    // ------------------------------------------------------------------------
    // Frame end
    // ------------------------------------------------------------------------

    reg [9:0]  beats_left;
    reg [12:0] rows_left;

    wire row_end   = out_push && (beats_left == 10'd1);
    wire frame_end = row_end && (rows_left == 13'd1);

    always @(posedge gclk)
        if (!rst_n || frame_abort) begin
            beats_left <= 10'd0;
            rows_left  <= 13'd0;
            pack_done  <= 1'b0;
        end else if (frame_start) begin
            beats_left <= cfg_out_width[12:3];
            rows_left  <= cfg_out_height;
            pack_done  <= 1'b0;
        end else begin
            if (row_end)
                beats_left <= row_beats;
            else if (out_push)
                beats_left <= beats_left - 10'd1;
            if (row_end)
                rows_left <= rows_left - 13'd1;
            if (frame_end)
                pack_done <= 1'b1;
        end

endmodule
