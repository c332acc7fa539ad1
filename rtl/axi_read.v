// ============================================================================
// axi_read.v
// AXI4 read master for source and destination fetch
// ============================================================================

module axi_read #(
    parameter VTAPS = 3
) (
    input          clk,
    input          rst_n,
    input          active,
    input          scan_en,
    input          frame_start,
    input          frame_abort,

    // Frame registers
    /* verilator lint_off UNUSEDSIGNAL */
    input  [4:0]   cfg_ctrl,
    input  [31:0]  cfg_src_base,
    input  [15:0]  cfg_src_stride,
    input  [12:0]  cfg_src_width,
    input  [12:0]  cfg_src_height,
    input  [31:0]  cfg_dst_base,
    input  [15:0]  cfg_dst_stride,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [12:0]  cfg_out_width,
    input  [12:0]  cfg_out_height,
    input  [17:0]  cfg_hstep,
    input  [17:0]  cfg_vstep,
    input  [9:0]   cfg_stripe_width,

    // AXI4 read master
    output [31:0]  axi_araddr,
    output [7:0]   axi_arlen,
    output [2:0]   axi_arsize,
    output [1:0]   axi_arburst,
    output [3:0]   axi_arid,
    output [3:0]   axi_arcache,
    output [2:0]   axi_arprot,
    output         axi_arvalid,
    input          axi_arready,
    input  [255:0] axi_rdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [3:0]   axi_rid,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [1:0]   axi_rresp,
    input          axi_rlast,
    input          axi_rvalid,
    output         axi_rready,

    // Source and destination FIFO write sides
    output         src_push,
    output [255:0] src_data,
    input  [6:0]   src_level,
    output         dst_push,
    output [127:0] dst_data,
    input  [6:0]   dst_level,

    output reg     rd_idle,
    output reg     rd_err
);

    localparam [2:0] SRC_IDLE   = 3'd0;
    localparam [2:0] SRC_STRIPE = 3'd1;
    localparam [2:0] SRC_GEOM   = 3'd2;
    localparam [2:0] SRC_ROW    = 3'd3;
    localparam [2:0] SRC_CALC   = 3'd4;
    localparam [2:0] SRC_READY  = 3'd5;

    localparam [2:0] DST_IDLE   = 3'd0;
    localparam [2:0] DST_STRIPE = 3'd1;
    localparam [2:0] DST_ROW    = 3'd2;
    localparam [2:0] DST_CALC   = 3'd3;
    localparam [2:0] DST_READY  = 3'd4;

    localparam [4:0] DST_BURSTS = 5'd16;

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

    reg [31:5]  src_base;
    reg [15:5]  src_stride;
    reg [12:0]  src_width;
    reg [12:0]  src_height;
    reg [31:4]  dst_base;
    reg [15:4]  dst_stride;
    reg [12:0]  out_width;
    reg [12:0]  out_height;
    reg [17:0]  hstep;
    reg [17:0]  vstep;
    reg [9:0]   stripe_width;

    always @(posedge gclk) begin
        if (!rst_n) begin
            src_base     <= 27'd0;
            src_stride   <= 11'd0;
            src_width    <= 13'd0;
            src_height   <= 13'd0;
            dst_base     <= 28'd0;
            dst_stride   <= 12'd0;
            out_width    <= 13'd0;
            out_height   <= 13'd0;
            hstep        <= 18'd0;
            vstep        <= 18'd0;
            stripe_width <= 10'd0;
        end else if (frame_start) begin
            src_base     <= cfg_src_base[31:5];
            src_stride   <= cfg_src_stride[15:5];
            src_width    <= cfg_src_width;
            src_height   <= cfg_src_height;
            dst_base     <= cfg_dst_base[31:4];
            dst_stride   <= cfg_dst_stride[15:4];
            out_width    <= cfg_out_width;
            out_height   <= cfg_out_height;
            hstep        <= cfg_hstep;
            vstep        <= cfg_vstep;
            stripe_width <= cfg_stripe_width;
        end
    end

    // ------------------------------------------------------------------------
    // Read data port registers
    // ------------------------------------------------------------------------

    reg         rready;
    reg         rvalid_q;
    reg [255:0] rdata_q;
    reg         rid_q;
    reg         rlast_q;

    always @(posedge gclk) begin
        if (!rst_n) begin
            rready   <= 1'b0;
            rvalid_q <= 1'b0;
            rdata_q  <= 256'd0;
            rid_q    <= 1'b0;
            rlast_q  <= 1'b0;
            rd_err   <= 1'b0;
        end else begin
            rready   <= 1'b1;
            rvalid_q <= axi_rvalid;
            rdata_q  <= axi_rdata;
            rid_q    <= axi_rid[0];
            rlast_q  <= axi_rlast;
            rd_err   <= axi_rvalid & (|axi_rresp);
        end
    end

    assign axi_rready = rready;

    // ------------------------------------------------------------------------
    // Outstanding bursts and abort drain
    // ------------------------------------------------------------------------

    reg        arvalid;
    reg [6:0]  outstanding;
    reg        discard;

    wire ar_handshake = arvalid & axi_arready;
    wire burst_end    = rvalid_q & rlast_q;

    always @(posedge gclk) begin
        if (!rst_n) begin
            outstanding <= 7'd0;
        end else if (ar_handshake & !burst_end) begin
            outstanding <= outstanding + 7'd1;
        end else if (burst_end & !ar_handshake) begin
            outstanding <= outstanding - 7'd1;
        end
    end

    // Data returned after an abort belongs to no frame and is dropped
    always @(posedge gclk) begin
        if (!rst_n) begin
            discard <= 1'b0;
        end else if (frame_abort) begin
            discard <= 1'b1;
        end else if (outstanding == 7'd0 && !arvalid) begin
            discard <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Destination beat placement
    // ------------------------------------------------------------------------

    // One entry per destination burst holds address bit 4 of its first beat,
    // so no more than 16 destination bursts are outstanding
    reg [15:0] dst_half;
    reg [3:0]  half_wr;
    reg [3:0]  half_rd;
    reg [4:0]  dst_bursts;
    reg        dst_odd;

    wire        dst_beat  = rvalid_q & rid_q;
    wire        dst_end   = dst_beat & rlast_q;
    wire        dst_grant;
    reg  [31:4] dst_cur;
    wire        dst_upper = dst_half[half_rd] ^ dst_odd;

    always @(posedge gclk) begin
        if (!rst_n) begin
            dst_half   <= 16'd0;
            half_wr    <= 4'd0;
            half_rd    <= 4'd0;
            dst_bursts <= 5'd0;
            dst_odd    <= 1'b0;
        end else begin
            if (dst_grant) begin
                dst_half[half_wr] <= dst_cur[4];
                half_wr           <= half_wr + 4'd1;
            end

            if (dst_end) begin
                half_rd <= half_rd + 4'd1;
            end

            if (dst_grant & !dst_end) begin
                dst_bursts <= dst_bursts + 5'd1;
            end else if (dst_end & !dst_grant) begin
                dst_bursts <= dst_bursts - 5'd1;
            end

            if (dst_end) begin
                dst_odd <= 1'b0;
            end else if (dst_beat) begin
                dst_odd <= !dst_odd;
            end
        end
    end

    // ------------------------------------------------------------------------
    // FIFO pushes and reserved room
    // ------------------------------------------------------------------------

    assign src_push = rvalid_q & !rid_q & !discard;
    assign src_data = rdata_q;
    assign dst_push = dst_beat & !discard;
    assign dst_data = dst_upper ? rdata_q[255:128] : rdata_q[127:0];

    // A pending entry is released one cycle after its push, once the FIFO
    // level is sure to count it, so the two never both miss it
    reg       src_push_q;
    reg       dst_push_q;
    reg [6:0] src_pending;
    reg [6:0] dst_pending;
    reg [4:0] src_len;
    reg [4:0] dst_len;
    wire      src_grant;

    wire [6:0] src_add = src_grant ? {2'b00, src_len} : 7'd0;
    wire [6:0] dst_add = dst_grant ? {2'b00, dst_len} : 7'd0;

    always @(posedge gclk) begin
        if (!rst_n) begin
            src_push_q  <= 1'b0;
            dst_push_q  <= 1'b0;
            src_pending <= 7'd0;
            dst_pending <= 7'd0;
        end else begin
            src_push_q <= src_push;
            dst_push_q <= dst_push;

            if (frame_start) begin
                src_pending <= 7'd0;
                dst_pending <= 7'd0;
            end else begin
                src_pending <= src_pending + src_add - {6'd0, src_push_q};
                dst_pending <= dst_pending + dst_add - {6'd0, dst_push_q};
            end
        end
    end

    wire [7:0] src_need = {1'b0, src_level} + {1'b0, src_pending} + {3'b000, src_len};
    wire [7:0] dst_need = {1'b0, dst_level} + {1'b0, dst_pending} + {3'b000, dst_len};
    wire       src_room = (src_need <= 8'd64);
    wire       dst_room = (dst_need <= 8'd64) && (dst_bursts < DST_BURSTS);

    // ------------------------------------------------------------------------
    // Source stripe geometry
    // ------------------------------------------------------------------------

    // Kept in its written encoding, so that the netlist's state
    // registers keep the RTL's names and bits.
    (* fsm_encoding = "none" *) reg  [2:0]  src_state;
    reg  [12:0] src_x0;
    wire        geom_done;
    wire [12:0] geom_rl;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] geom_cs;
    wire [12:0] geom_ce;
    wire [9:0]  geom_n;
    wire [15:0] geom_cfirst;
    wire [15:0] geom_clast;
    wire [30:0] geom_p0;
    /* verilator lint_on UNUSEDSIGNAL */

    stripe_geometry #(
        .VTAPS (VTAPS)
    ) u_geom (
        .clk          (gclk),
        .rst_n        (rst_n),
        .start        (src_state == SRC_STRIPE),
        .x0           (src_x0),
        .hstep        (hstep),
        .vstep        (vstep),
        .src_width    (src_width),
        .src_height   (src_height),
        .out_width    (out_width),
        .out_height   (out_height),
        .stripe_width (stripe_width),
        .done         (geom_done),
        .n            (geom_n),
        .cfirst       (geom_cfirst),
        .clast        (geom_clast),
        .cs           (geom_cs),
        .ce           (geom_ce),
        .p0           (geom_p0),
        .rl           (geom_rl)
    );

    // ------------------------------------------------------------------------
    // Source engine
    // ------------------------------------------------------------------------

    reg  [12:0] src_row;
    reg  [31:5] src_row_base;
    reg  [31:5] src_cur;
    reg  [5:0]  src_rem;
    reg         src_req;

    wire [13:0] src_x0_next = {1'b0, src_x0} + {4'd0, stripe_width};
    wire        src_last_x0 = (src_x0_next >= {1'b0, out_width});
    wire [5:0]  src_span    = geom_ce[8:3] - geom_cs[8:3];

    // Beats to the next 4 KB boundary, capped at one 16-beat burst
    wire [4:0] src_edge  = (&src_cur[11:9]) ? (5'd16 - {1'b0, src_cur[8:5]}) : 5'd16;
    wire [4:0] src_first = (src_rem < {1'b0, src_edge}) ? src_rem[4:0] : src_edge;

    always @(posedge gclk) begin
        if (!rst_n) begin
            src_state    <= SRC_IDLE;
            src_x0       <= 13'd0;
            src_row      <= 13'd0;
            src_row_base <= 27'd0;
            src_cur      <= 27'd0;
            src_rem      <= 6'd0;
            src_len      <= 5'd0;
        end else if (frame_abort) begin
            src_state <= SRC_IDLE;
        end else begin
            case (src_state)
                SRC_IDLE: begin
                    if (frame_start) begin
                        src_x0    <= 13'd0;
                        src_state <= SRC_STRIPE;
                    end
                end

                SRC_STRIPE: begin
                    src_state <= SRC_GEOM;
                end

                SRC_GEOM: begin
                    if (geom_done) begin
                        src_row      <= 13'd0;
                        src_row_base <= src_base;
                        src_state    <= SRC_ROW;
                    end
                end

                SRC_ROW: begin
                    src_cur   <= src_row_base + {17'd0, geom_cs[12:3]};
                    src_rem   <= src_span + 6'd1;
                    src_state <= SRC_CALC;
                end

                SRC_CALC: begin
                    src_len   <= src_first;
                    src_state <= SRC_READY;
                end

                default: begin
                    if (src_grant) begin
                        src_cur <= src_cur + {22'd0, src_len};
                        src_rem <= src_rem - {1'b0, src_len};
                        if (src_rem != {1'b0, src_len}) begin
                            src_state <= SRC_CALC;
                        end else if (src_row != geom_rl) begin
                            src_row      <= src_row + 13'd1;
                            src_row_base <= src_row_base + {16'd0, src_stride};
                            src_state    <= SRC_ROW;
                        end else if (src_last_x0) begin
                            src_state <= SRC_IDLE;
                        end else begin
                            src_x0    <= src_x0_next[12:0];
                            src_state <= SRC_STRIPE;
                        end
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Destination engine
    // ------------------------------------------------------------------------

    // Kept in its written encoding, so that the netlist's state
    // registers keep the RTL's names and bits.
    (* fsm_encoding = "none" *) reg  [2:0]  dst_state;
    reg  [12:0] dst_x0;
    reg  [12:0] dst_row;
    reg  [31:4] dst_row_base;
    reg  [7:0]  dst_rem;
    reg  [7:0]  dst_row_beats;
    reg         dst_req;

    wire [13:0] dst_x0_next = {1'b0, dst_x0} + {4'd0, stripe_width};
    wire        dst_last_x0 = (dst_x0_next >= {1'b0, out_width});
    wire [12:0] dst_left    = out_width - dst_x0;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  dst_n       = (dst_left < {3'd0, stripe_width}) ? dst_left[9:0] : stripe_width;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        dst_last_y  = (dst_row == out_height - 13'd1);

    // Beats to the next 4 KB boundary, capped at one 16-beat burst
    wire [4:0] dst_edge  = (&dst_cur[11:8]) ? (5'd16 - {1'b0, dst_cur[7:4]}) : 5'd16;
    wire [4:0] dst_first = (dst_rem < {3'd0, dst_edge}) ? dst_rem[4:0] : dst_edge;

    always @(posedge gclk) begin
        if (!rst_n) begin
            dst_state     <= DST_IDLE;
            dst_x0        <= 13'd0;
            dst_row       <= 13'd0;
            dst_row_base  <= 28'd0;
            dst_cur       <= 28'd0;
            dst_rem       <= 8'd0;
            dst_row_beats <= 8'd0;
            dst_len       <= 5'd0;
        end else if (frame_abort) begin
            dst_state <= DST_IDLE;
        end else begin
            case (dst_state)
                DST_IDLE: begin
                    if (frame_start && cfg_ctrl[0]) begin
                        dst_x0    <= 13'd0;
                        dst_state <= DST_STRIPE;
                    end
                end

                DST_STRIPE: begin
                    dst_row_beats <= {dst_n[9:3], 1'b0};
                    dst_row       <= 13'd0;
                    dst_row_base  <= dst_base;
                    dst_state     <= DST_ROW;
                end

                DST_ROW: begin
                    dst_cur   <= dst_row_base + {17'd0, dst_x0[12:3], 1'b0};
                    dst_rem   <= dst_row_beats;
                    dst_state <= DST_CALC;
                end

                DST_CALC: begin
                    dst_len   <= dst_first;
                    dst_state <= DST_READY;
                end

                default: begin
                    if (dst_grant) begin
                        dst_cur <= dst_cur + {23'd0, dst_len};
                        dst_rem <= dst_rem - {3'd0, dst_len};
                        if (dst_rem != {3'd0, dst_len}) begin
                            dst_state <= DST_CALC;
                        end else if (!dst_last_y) begin
                            dst_row      <= dst_row + 13'd1;
                            dst_row_base <= dst_row_base + {16'd0, dst_stride};
                            dst_state    <= DST_ROW;
                        end else if (dst_last_x0) begin
                            dst_state <= DST_IDLE;
                        end else begin
                            dst_x0    <= dst_x0_next[12:0];
                            dst_state <= DST_STRIPE;
                        end
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Read address arbitration
    // ------------------------------------------------------------------------

    reg         last_dst;
    reg [31:4]  araddr;
    reg [3:0]   arlen;
    reg         arid;
    reg         arsize_wide;

    // Requests are registered and re-evaluated after every grant, when the
    // reservation of that grant is already counted
    always @(posedge gclk) begin
        if (!rst_n) begin
            src_req <= 1'b0;
            dst_req <= 1'b0;
        end else begin
            src_req <= (src_state == SRC_READY) && !src_grant && !frame_abort && src_room;
            dst_req <= (dst_state == DST_READY) && !dst_grant && !frame_abort && dst_room;
        end
    end

    wire ar_free = !arvalid | axi_arready;

    assign src_grant = ar_free & !frame_abort & src_req & (!dst_req | last_dst);
    assign dst_grant = ar_free & !frame_abort & dst_req & (!src_req | !last_dst);

    always @(posedge gclk) begin
        if (!rst_n) begin
            arvalid     <= 1'b0;
            araddr      <= 28'd0;
            arlen       <= 4'd0;
            arid        <= 1'b0;
            arsize_wide <= 1'b0;
            last_dst    <= 1'b0;
        end else if (src_grant) begin
            arvalid     <= 1'b1;
            araddr      <= {src_cur, 1'b0};
            arlen       <= src_len[3:0] - 4'd1;
            arid        <= 1'b0;
            arsize_wide <= 1'b1;
            last_dst    <= 1'b0;
        end else if (dst_grant) begin
            arvalid     <= 1'b1;
            araddr      <= dst_cur;
            arlen       <= dst_len[3:0] - 4'd1;
            arid        <= 1'b1;
            arsize_wide <= 1'b0;
            last_dst    <= 1'b1;
        end else if (axi_arready) begin
            arvalid <= 1'b0;
        end
    end

    assign axi_araddr  = {araddr, 4'b0000};
    assign axi_arlen   = {4'b0000, arlen};
    assign axi_arsize  = {2'b10, arsize_wide};
    assign axi_arburst = 2'b01;
    assign axi_arid    = {3'b000, arid};
    assign axi_arcache = 4'b0011;
    assign axi_arprot  = 3'b000;
    assign axi_arvalid = arvalid;

    // ------------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------------

    always @(posedge gclk) begin
        if (!rst_n) begin
            rd_idle <= 1'b0;
        end else begin
            rd_idle <= !frame_start && (src_state == SRC_IDLE) && (dst_state == DST_IDLE) &&
                       !arvalid && (outstanding == 7'd0) && !discard;
        end
    end

endmodule
