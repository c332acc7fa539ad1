// ============================================================================
// reset_sync.v
// Reset synchronizer, asynchronous assert
// ============================================================================

module reset_sync (
    input  clk,
    input  rst_n,
    input  force_off,
    output rst_n_s
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan mode holds the domain out of reset
    assign rst_n_s = stage2 | force_off;

endmodule
