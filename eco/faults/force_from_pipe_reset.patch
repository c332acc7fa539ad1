deliberate test bug: the force is set from the pipe domain's synchronized
reset instead of the pclk-sampled port. That reset releases only with
pipe_clk running, so the force never releases and pipe_clk never restarts.

--- a/rtl/clock_pipe.v
+++ b/rtl/clock_pipe.v
@@ -32,6 +32,7 @@
         .pll_b   (pll_b),
         .pclk    (pclk),
         .rst_n   (pipe_rst_n),
+        .pipe_rst_n_s (pipe_rst_n_s),
         .sel     (clksel),
         .clk_out (switch_clk),
         .en_a    (sel_a),
--- a/rtl/clock_switch.v
+++ b/rtl/clock_switch.v
@@ -8,6 +8,7 @@
     input  pll_b,
     input  pclk,
     input  rst_n,
+    input  pipe_rst_n_s,
     input  sel,
     output clk_out,
     output en_a,
@@ -148,8 +149,8 @@
 
     // The force releases on falling edges of its own source, while that
     // source's gated clock is low
-    always @(negedge pll_a or negedge reset_long_n) begin
-        if (!reset_long_n) begin
+    always @(negedge pll_a or negedge pipe_rst_n_s) begin
+        if (!pipe_rst_n_s) begin
             force_a_stage1_n <= 1'b0;
             force_a          <= 1'b1;
         end else begin
@@ -158,8 +159,8 @@
         end
     end
 
-    always @(negedge pll_b or negedge reset_long_n) begin
-        if (!reset_long_n) begin
+    always @(negedge pll_b or negedge pipe_rst_n_s) begin
+        if (!pipe_rst_n_s) begin
             force_b_stage1_n <= 1'b0;
             force_b          <= 1'b1;
         end else begin
