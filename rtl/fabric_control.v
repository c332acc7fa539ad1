// ============================================================================
// fabric_control.v
// Fabric side of the frame handshake
// ============================================================================

module fabric_control (
    input      clk,
    input      rst_n,

    // Frame handshake
    input      frame_req,
    input      pipe_rst_n_s,
    output reg fclk_ack,
    output reg fclk_done,
    output reg fclk_axi_err,

    // AXI masters
    output reg frame_start,
    output reg frame_abort,
    output     fclk_active,
    output reg fifo_flush,
    input      rd_idle,
    input      rd_err,
    input      wr_done,
    input      wr_idle,
    input      wr_err
);

    localparam [1:0] S_IDLE   = 2'd0;
    localparam [1:0] S_FRAME  = 2'd1;
    localparam [1:0] S_FINISH = 2'd2;

    localparam [4:0] TAIL     = 5'd31;

    // Kept in its written encoding, so that the netlist's state
    // registers keep the RTL's names and bits.
    (* fsm_encoding = "none" *) reg [1:0] state;
    reg       frame_req_prev;
    reg [4:0] tail;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    wire [1:0] remote;

    sync_2ff #(
        .WIDTH (2)
    ) u_sync (
        .clk (clk),
        .d   ({pipe_rst_n_s, frame_req}),
        .q   (remote)
    );

    wire frame_req_s = remote[0];
    wire pipe_rst_s  = remote[1];

    // ------------------------------------------------------------------------
    // Request edge
    // ------------------------------------------------------------------------

    // Resets to 1, so a request already high at reset release never starts
    wire idle       = (state == S_IDLE);
    wire frame_rise = idle & frame_req_s & !frame_req_prev;

    always @(posedge clk) begin
        if (!rst_n)
            frame_req_prev <= 1'b1;
        else if (idle)
            frame_req_prev <= frame_req_s;
    end

    // ------------------------------------------------------------------------
    // Handshake state
    // ------------------------------------------------------------------------

    wire frame_exit = !frame_req_s | (!pipe_rst_s & !fclk_done);
    wire drained    = fclk_done | (rd_idle & wr_idle);

    always @(posedge clk) begin
        if (!rst_n) begin
            state       <= S_IDLE;
            fclk_ack    <= 1'b0;
            fclk_done   <= 1'b0;
            frame_start <= 1'b0;
            frame_abort <= 1'b0;
        end else begin
            frame_start <= 1'b0;
            frame_abort <= 1'b0;

            case (state)
                S_IDLE: begin
                    if (frame_rise) begin
                        state       <= S_FRAME;
                        frame_start <= 1'b1;
                        fclk_ack    <= 1'b1;
                    end
                end

                // wr_done and rd_idle still show the previous frame in the start cycle
                S_FRAME: begin
                    if (frame_exit) begin
                        state       <= S_FINISH;
                        frame_abort <= !fclk_done;
                    end else if (!frame_start & wr_done & rd_idle) begin
                        fclk_done <= 1'b1;
                    end
                end

                // After an abort the masters drain their outstanding bursts first
                S_FINISH: begin
                    if (!frame_req_s & !frame_abort & drained) begin
                        state     <= S_IDLE;
                        fclk_ack  <= 1'b0;
                        fclk_done <= 1'b0;
                    end
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Response errors
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n)
            fclk_axi_err <= 1'b0;
        else if (frame_rise)
            fclk_axi_err <= 1'b0;
        else if (!idle & (rd_err | wr_err))
            fclk_axi_err <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Clock enable for the AXI masters and FIFO sides
    // ------------------------------------------------------------------------

    wire engaged = frame_rise | !idle;

    // The reset opens the gate at once, so the units' synchronous resets see
    // the first clock edge after the reset is asserted
    reg active_hold;

    assign fclk_active = !rst_n | active_hold;

    always @(posedge clk) begin
        if (!rst_n) begin
            tail        <= TAIL;
            active_hold <= 1'b1;
        end else begin
            if (engaged)
                tail <= TAIL;
            else if (tail != 5'd0)
                tail <= tail - 5'd1;
            active_hold <= engaged | (tail != 5'd0);
        end
    end

    // ------------------------------------------------------------------------
    // FIFO flush after an abort
    // ------------------------------------------------------------------------

    // An abort leaves old entries in the two-clock FIFOs. Holding this side in
    // reset for 32 cycles empties them; the FIFO passes the reset to its other
    // side, and both domains abort within a few cycles of each other.
    reg [4:0] flush_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            flush_count <= 5'd0;
            fifo_flush  <= 1'b0;
        end else begin
            if (frame_abort)
                flush_count <= 5'd31;
            else if (flush_count != 5'd0)
                flush_count <= flush_count - 5'd1;
            fifo_flush <= frame_abort | (flush_count != 5'd0);
        end
    end

endmodule
