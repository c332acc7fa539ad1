// ============================================================================
// axi_write.v
// AXI4 write master for tiled output beats
// ============================================================================

module axi_write (
    input          clk,
    input          rst_n,
    input          active,
    input          scan_en,
    input          frame_start,
    input          frame_abort,

    // Frame registers
    /* verilator lint_off UNUSEDSIGNAL */
    input  [31:0]  cfg_out_base,
    input  [23:0]  cfg_out_pitch,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [12:0]  cfg_out_width,
    input  [12:0]  cfg_out_height,
    input  [9:0]   cfg_stripe_width,

    // AXI4 write master
    output [31:0]  axi_awaddr,
    output [7:0]   axi_awlen,
    output [2:0]   axi_awsize,
    output [1:0]   axi_awburst,
    output [3:0]   axi_awid,
    output [3:0]   axi_awcache,
    output [2:0]   axi_awprot,
    output         axi_awvalid,
    input          axi_awready,
    output [255:0] axi_wdata,
    output [31:0]  axi_wstrb,
    output         axi_wlast,
    output         axi_wvalid,
    input          axi_wready,
    input  [1:0]   axi_bresp,
    input          axi_bvalid,
    output         axi_bready,

    // Output FIFO read side
    output         out_pop,
    input  [255:0] out_data,
    input  [6:0]   out_level,

    output reg     wr_done,
    output reg     wr_idle,
    output reg     wr_err
);

    localparam [1:0] GEN_IDLE   = 2'd0;
    localparam [1:0] GEN_STRIPE = 2'd1;
    localparam [1:0] GEN_RUN    = 2'd2;

    localparam [5:0] MAX_WRITES = 6'd32;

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

    reg [31:8]  out_base;
    reg [23:8]  out_pitch;
    reg [12:0]  out_width;
    reg [12:0]  out_height;
    reg [9:0]   stripe_width;

    always @(posedge gclk) begin
        if (!rst_n) begin
            out_base     <= 24'd0;
            out_pitch    <= 16'd0;
            out_width    <= 13'd0;
            out_height   <= 13'd0;
            stripe_width <= 10'd0;
        end else if (frame_start) begin
            out_base     <= cfg_out_base[31:8];
            out_pitch    <= cfg_out_pitch[23:8];
            out_width    <= cfg_out_width;
            out_height   <= cfg_out_height;
            stripe_width <= cfg_stripe_width;
        end
    end

    // ------------------------------------------------------------------------
    // Tile address sequence
    // ------------------------------------------------------------------------

    // Kept in its written encoding, so that the netlist's state
    // registers keep the RTL's names and bits.
    (* fsm_encoding = "none" *) reg  [1:0]  gen_state;
    reg  [12:0] gen_x0;
    reg  [12:0] gen_row;
    reg  [6:0]  gen_tiles;
    reg  [6:0]  gen_tile;
    reg  [31:8] band_base;
    reg  [31:8] tile_base;
    reg         frame_end;
    wire        load;

    wire [13:0] gen_x0_next = {1'b0, gen_x0} + {4'd0, stripe_width};
    wire        gen_last_x0 = (gen_x0_next >= {1'b0, out_width});
    wire [12:0] gen_left    = out_width - gen_x0;
    wire        gen_last_y  = (gen_row == out_height - 13'd1);
    wire        gen_last_t  = (gen_tile == gen_tiles);
    wire [31:8] band_next   = band_base + {8'd0, out_pitch};

    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0]  gen_n       = (gen_left < {3'd0, stripe_width}) ? gen_left[9:0] : stripe_width;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge gclk) begin
        if (!rst_n) begin
            gen_state <= GEN_IDLE;
            gen_x0    <= 13'd0;
            gen_row   <= 13'd0;
            gen_tiles <= 7'd0;
            gen_tile  <= 7'd0;
            band_base <= 24'd0;
            tile_base <= 24'd0;
            frame_end <= 1'b0;
        end else if (frame_abort) begin
            gen_state <= GEN_IDLE;
            frame_end <= 1'b0;
        end else begin
            case (gen_state)
                GEN_IDLE: begin
                    if (frame_start) begin
                        gen_x0    <= 13'd0;
                        frame_end <= 1'b0;
                        gen_state <= GEN_STRIPE;
                    end
                end

                GEN_STRIPE: begin
                    gen_tiles <= gen_n[9:3] - 7'd1;
                    gen_tile  <= 7'd0;
                    gen_row   <= 13'd0;
                    band_base <= out_base + {14'd0, gen_x0[12:3]};
                    tile_base <= out_base + {14'd0, gen_x0[12:3]};
                    gen_state <= GEN_RUN;
                end

                default: begin
                    if (load) begin
                        if (!gen_last_t) begin
                            gen_tile  <= gen_tile + 7'd1;
                            tile_base <= tile_base + 24'd1;
                        end else if (!gen_last_y) begin
                            gen_tile <= 7'd0;
                            gen_row  <= gen_row + 13'd1;
                            if (gen_row[2:0] == 3'd7) begin
                                band_base <= band_next;
                                tile_base <= band_next;
                            end else begin
                                tile_base <= band_base;
                            end
                        end else if (gen_last_x0) begin
                            frame_end <= 1'b1;
                            gen_state <= GEN_IDLE;
                        end else begin
                            gen_x0    <= gen_x0_next[12:0];
                            gen_state <= GEN_STRIPE;
                        end
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Output beat buffer
    // ------------------------------------------------------------------------

    // A popped beat lands in the cycle after the pop and goes straight into
    // the W register when a write is loaded then. Otherwise it waits in one
    // of two holding entries. A pop is made only when both the beat in flight
    // and the new one are sure to find an entry.
    reg         pop_q;
    reg [255:0] hold0;
    reg [255:0] hold1;
    reg         hold_wr;
    reg         hold_rd;
    reg [1:0]   hold_count;
    reg         wvalid;
    reg [255:0] wdata;

    wire       running   = (gen_state != GEN_IDLE);
    wire       direct    = load & (hold_count == 2'd0);
    wire       hold_push = pop_q & running & !frame_abort & !direct;
    wire       hold_pop  = load & (hold_count != 2'd0);

    assign out_pop = running & !frame_abort & (out_level != 7'd0) &
                     !hold_count[1] & !(hold_count[0] & pop_q);

    always @(posedge gclk) begin
        if (!rst_n) begin
            pop_q      <= 1'b0;
            hold0      <= 256'd0;
            hold1      <= 256'd0;
            hold_wr    <= 1'b0;
            hold_rd    <= 1'b0;
            hold_count <= 2'd0;
        end else begin
            pop_q <= out_pop;

            if (hold_push && !hold_wr) begin
                hold0 <= out_data;
            end

            if (hold_push && hold_wr) begin
                hold1 <= out_data;
            end

            if (frame_abort) begin
                hold_wr    <= 1'b0;
                hold_rd    <= 1'b0;
                hold_count <= 2'd0;
            end else begin
                if (hold_push) begin
                    hold_wr <= !hold_wr;
                end

                if (hold_pop) begin
                    hold_rd <= !hold_rd;
                end

                if (hold_push & !hold_pop) begin
                    hold_count <= hold_count + 2'd1;
                end else if (hold_pop & !hold_push) begin
                    hold_count <= hold_count - 2'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Address and data channels
    // ------------------------------------------------------------------------

    // AW and its W beat are loaded together. Every address presented has its
    // data presented too, so an abort never needs a beat with WSTRB = 0.
    reg        awvalid;
    reg [31:5] awaddr;
    reg [5:0]  writes;

    wire data_ready = (hold_count != 2'd0) | (pop_q & running);
    wire write_room = (writes != MAX_WRITES);

    assign load = (gen_state == GEN_RUN) & !frame_abort & data_ready & write_room &
                  (!awvalid | axi_awready) & (!wvalid | axi_wready);

    always @(posedge gclk) begin
        if (!rst_n) begin
            awvalid <= 1'b0;
            awaddr  <= 27'd0;
            wvalid  <= 1'b0;
            wdata   <= 256'd0;
        end else begin
            if (load) begin
                awvalid <= 1'b1;
                awaddr  <= {tile_base, gen_row[2:0]};
            end else if (axi_awready) begin
                awvalid <= 1'b0;
            end

            if (load) begin
                wvalid <= 1'b1;
                wdata  <= direct ? out_data : (hold_rd ? hold1 : hold0);
            end else if (axi_wready) begin
                wvalid <= 1'b0;
            end
        end
    end

    assign axi_awaddr  = {awaddr, 5'b00000};
    assign axi_awlen   = 8'd0;
    assign axi_awsize  = 3'b101;
    assign axi_awburst = 2'b01;
    assign axi_awid    = 4'd0;
    assign axi_awcache = 4'b0011;
    assign axi_awprot  = 3'b000;
    assign axi_awvalid = awvalid;
    assign axi_wdata   = wdata;
    assign axi_wstrb   = 32'hffffffff;
    assign axi_wlast   = 1'b1;
    assign axi_wvalid  = wvalid;

    // ------------------------------------------------------------------------
    // Write responses
    // ------------------------------------------------------------------------

    reg bready;
    reg bvalid_q;

    always @(posedge gclk) begin
        if (!rst_n) begin
            bready   <= 1'b0;
            bvalid_q <= 1'b0;
            wr_err   <= 1'b0;
        end else begin
            bready   <= 1'b1;
            bvalid_q <= axi_bvalid;
            wr_err   <= axi_bvalid & (|axi_bresp);
        end
    end

    assign axi_bready = bready;

    always @(posedge gclk) begin
        if (!rst_n) begin
            writes <= 6'd0;
        end else if (load & !bvalid_q) begin
            writes <= writes + 6'd1;
        end else if (bvalid_q & !load) begin
            writes <= writes - 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Done and idle
    // ------------------------------------------------------------------------

    wire drained = !awvalid && !wvalid && (writes == 6'd0);

    always @(posedge gclk) begin
        if (!rst_n) begin
            wr_done <= 1'b0;
            wr_idle <= 1'b0;
        end else begin
            if (frame_start || frame_abort) begin
                wr_done <= 1'b0;
            end else if (frame_end && drained) begin
                wr_done <= 1'b1;
            end

            wr_idle <= !frame_start && !running && drained;
        end
    end

endmodule
