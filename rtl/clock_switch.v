// ============================================================================
// clock_switch.v
// Glitch-free switch between pll_a and pll_b
// ============================================================================

module clock_switch (
    input  pll_a,
    input  pll_b,
    input  pclk,
    input  rst_n,
    input  sel,
    output clk_out,
    output en_a,
    output en_b
);

    reg run_a_stage1;
    reg run_a_stage2;
    reg sel_a_stage1;
    reg sel_a_stage2;
    reg enable_b_stage1;
    reg enable_b_stage2;
    reg enable_a;

    reg run_b_stage1;
    reg run_b_stage2;
    reg sel_b_stage1;
    reg sel_b_stage2;
    reg enable_a_stage1;
    reg enable_a_stage2;
    reg enable_b;

    reg reset_seen_stage1_n;
    reg reset_seen_stage2;
    reg reset_long_n;

    reg force_a_stage1_n;
    reg force_a;
    reg force_b_stage1_n;
    reg force_b;

    wire gclk_a;
    wire gclk_b;
    wire branch_a;
    wire branch_b;

    // ------------------------------------------------------------------------
    // pll_a side (falling edge)
    // ------------------------------------------------------------------------

    // The clear is released through two flops first. enable_a then leaves its
    // clear with a steady input and cannot reach the ICG metastable.
    always @(negedge pll_a or negedge rst_n) begin
        if (!rst_n) begin
            run_a_stage1 <= 1'b0;
            run_a_stage2 <= 1'b0;
        end else begin
            run_a_stage1 <= 1'b1;
            run_a_stage2 <= run_a_stage1;
        end
    end

    always @(negedge pll_a or negedge rst_n) begin
        if (!rst_n) begin
            sel_a_stage1 <= 1'b0;
            sel_a_stage2 <= 1'b0;
        end else begin
            sel_a_stage1 <= sel;
            sel_a_stage2 <= sel_a_stage1;
        end
    end

    always @(negedge pll_a or negedge rst_n) begin
        if (!rst_n) begin
            enable_b_stage1 <= 1'b0;
            enable_b_stage2 <= 1'b0;
        end else begin
            enable_b_stage1 <= enable_b;
            enable_b_stage2 <= enable_b_stage1;
        end
    end

    // Both sides can enable together if sel changes back within about 6 ns,
    // while both are off. sel is a pclk register, so it holds at least 10 ns.
    always @(negedge pll_a or negedge rst_n) begin
        if (!rst_n)
            enable_a <= 1'b0;
        else
            enable_a <= run_a_stage2 & ~sel_a_stage2 & ~enable_b_stage2;
    end

    // ------------------------------------------------------------------------
    // pll_b side (falling edge)
    // ------------------------------------------------------------------------

    always @(negedge pll_b or negedge rst_n) begin
        if (!rst_n) begin
            run_b_stage1 <= 1'b0;
            run_b_stage2 <= 1'b0;
        end else begin
            run_b_stage1 <= 1'b1;
            run_b_stage2 <= run_b_stage1;
        end
    end

    always @(negedge pll_b or negedge rst_n) begin
        if (!rst_n) begin
            sel_b_stage1 <= 1'b0;
            sel_b_stage2 <= 1'b0;
        end else begin
            sel_b_stage1 <= sel;
            sel_b_stage2 <= sel_b_stage1;
        end
    end

    always @(negedge pll_b or negedge rst_n) begin
        if (!rst_n) begin
            enable_a_stage1 <= 1'b0;
            enable_a_stage2 <= 1'b0;
        end else begin
            enable_a_stage1 <= enable_a;
            enable_a_stage2 <= enable_a_stage1;
        end
    end

    always @(negedge pll_b or negedge rst_n) begin
        if (!rst_n)
            enable_b <= 1'b0;
        else
            enable_b <= run_b_stage2 & sel_b_stage2 & ~enable_a_stage2;
    end

    // ------------------------------------------------------------------------
    // Force of a stopped source
    // ------------------------------------------------------------------------

    // pipe_rst_n is sampled from the port, not from the pipe domain's reset,
    // which releases only once pipe_clk runs. Three stages make the force
    // assert 20 to 30 ns after the port falls, when the gate of a running
    // source has long stopped its branch low, so a force never cuts a pulse.
    // The stages alternate in polarity, so each takes its predecessor's
    // inverted output without an inverter.
    always @(posedge pclk) begin
        reset_seen_stage1_n <= rst_n;
        reset_seen_stage2   <= ~reset_seen_stage1_n;
        reset_long_n        <= ~reset_seen_stage2;
    end

    // The force releases on falling edges of its own source, while that
    // source's gated clock is low
    always @(negedge pll_a or negedge reset_long_n) begin
        if (!reset_long_n) begin
            force_a_stage1_n <= 1'b0;
            force_a          <= 1'b1;
        end else begin
            force_a_stage1_n <= 1'b1;
            force_a          <= ~force_a_stage1_n;
        end
    end

    always @(negedge pll_b or negedge reset_long_n) begin
        if (!reset_long_n) begin
            force_b_stage1_n <= 1'b0;
            force_b          <= 1'b1;
        end else begin
            force_b_stage1_n <= 1'b1;
            force_b          <= ~force_b_stage1_n;
        end
    end

    // ------------------------------------------------------------------------
    // Gates and output
    // ------------------------------------------------------------------------

    clock_gate u_cg_a (
        .clk         (pll_a),
        .enable      (enable_a),
        .test_enable (1'b0),
        .gclk        (gclk_a)
    );

    clock_gate u_cg_b (
        .clk         (pll_b),
        .enable      (enable_b),
        .test_enable (1'b0),
        .gclk        (gclk_b)
    );

    // One AND and one OR a branch, so that the timer infers a clock gating
    // check on each force
    AND2x2_ASAP7_75t_L u_force_a (
        .A (gclk_a),
        .B (~force_a),
        .Y (branch_a)
    );

    AND2x2_ASAP7_75t_L u_force_b (
        .A (gclk_b),
        .B (~force_b),
        .Y (branch_b)
    );

    OR2x2_ASAP7_75t_L u_or (
        .A (branch_a),
        .B (branch_b),
        .Y (clk_out)
    );

    assign en_a = enable_a;
    assign en_b = enable_b;

endmodule
