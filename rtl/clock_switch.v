// ============================================================================
// clock_switch.v
// Glitch-free switch between pll_a and pll_b
// ============================================================================

module clock_switch (
    input  pll_a,
    input  pll_b,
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

    wire gclk_a;
    wire gclk_b;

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

    OR2x2_ASAP7_75t_L u_or (
        .A (gclk_a),
        .B (gclk_b),
        .Y (clk_out)
    );

    assign en_a = enable_a;
    assign en_b = enable_b;

endmodule
