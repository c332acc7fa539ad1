deliberate test bug: pipe_rst_n sets the force at once, without the pclk
stages, so a reset that meets a running pulse cuts it short.

--- a/rtl/clock_switch.v
+++ b/rtl/clock_switch.v
@@ -148,8 +148,8 @@
 
     // The force releases on falling edges of its own source, while that
     // source's gated clock is low
-    always @(negedge pll_a or negedge reset_long_n) begin
-        if (!reset_long_n) begin
+    always @(negedge pll_a or negedge rst_n) begin
+        if (!rst_n) begin
             force_a_stage1_n <= 1'b0;
             force_a          <= 1'b1;
         end else begin
@@ -158,8 +158,8 @@
         end
     end
 
-    always @(negedge pll_b or negedge reset_long_n) begin
-        if (!reset_long_n) begin
+    always @(negedge pll_b or negedge rst_n) begin
+        if (!rst_n) begin
             force_b_stage1_n <= 1'b0;
             force_b          <= 1'b1;
         end else begin
