deliberate test bug: the irq output flop loses its reset, so irq stays
unknown until the first pclk edge after the pclk reset synchronizer releases.

--- a/rtl/apb_regs.v
+++ b/rtl/apb_regs.v
@@ -439,7 +439,6 @@
     always @(posedge clk) begin
         if (!rst_n) begin
             irq_status <= 5'd0;
-            irq        <= 1'b0;
         end else begin
             irq_status <= (irq_status & ~irq_clear) | irq_set;
             irq        <= |(irq_status & irq_enable);
