diff -ruN a/rtl/clock_pipe.v b/rtl/clock_pipe.v
--- a/rtl/clock_pipe.v
+++ b/rtl/clock_pipe.v
@@ -6,6 +6,7 @@
 module clock_pipe (
     input  pll_a,
     input  pll_b,
+    input  pclk,
     input  scan_clk,
     input  scan_mode,
     input  pipe_rst_n,
@@ -29,6 +30,7 @@
     clock_switch u_switch (
         .pll_a   (pll_a),
         .pll_b   (pll_b),
+        .pclk    (pclk),
         .rst_n   (pipe_rst_n),
         .sel     (clksel),
         .clk_out (switch_clk),
diff -ruN a/rtl/clock_switch.v b/rtl/clock_switch.v
--- a/rtl/clock_switch.v
+++ b/rtl/clock_switch.v
@@ -6,6 +6,7 @@
 module clock_switch (
     input  pll_a,
     input  pll_b,
+    input  pclk,
     input  rst_n,
     input  sel,
     output clk_out,
@@ -29,8 +30,19 @@
     reg enable_a_stage2;
     reg enable_b;
 
+    reg reset_seen_stage1_n;
+    reg reset_seen_stage2;
+    reg reset_long_n;
+
+    reg force_a_stage1_n;
+    reg force_a;
+    reg force_b_stage1_n;
+    reg force_b;
+
     wire gclk_a;
     wire gclk_b;
+    wire branch_a;
+    wire branch_b;
 
     // ------------------------------------------------------------------------
     // pll_a side (falling edge)
@@ -119,6 +131,44 @@
     end
 
     // ------------------------------------------------------------------------
+    // Force of a stopped source
+    // ------------------------------------------------------------------------
+
+    // pipe_rst_n is sampled from the port, not from the pipe domain's reset,
+    // which releases only once pipe_clk runs. Three stages make the force
+    // assert 20 to 30 ns after the port falls, when the gate of a running
+    // source has long stopped its branch low, so a force never cuts a pulse.
+    // The stages alternate in polarity, so each takes its predecessor's
+    // inverted output without an inverter.
+    always @(posedge pclk) begin
+        reset_seen_stage1_n <= rst_n;
+        reset_seen_stage2   <= ~reset_seen_stage1_n;
+        reset_long_n        <= ~reset_seen_stage2;
+    end
+
+    // The force releases on falling edges of its own source, while that
+    // source's gated clock is low
+    always @(negedge pll_a or negedge reset_long_n) begin
+        if (!reset_long_n) begin
+            force_a_stage1_n <= 1'b0;
+            force_a          <= 1'b1;
+        end else begin
+            force_a_stage1_n <= 1'b1;
+            force_a          <= ~force_a_stage1_n;
+        end
+    end
+
+    always @(negedge pll_b or negedge reset_long_n) begin
+        if (!reset_long_n) begin
+            force_b_stage1_n <= 1'b0;
+            force_b          <= 1'b1;
+        end else begin
+            force_b_stage1_n <= 1'b1;
+            force_b          <= ~force_b_stage1_n;
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Gates and output
     // ------------------------------------------------------------------------
 
@@ -136,9 +186,23 @@
         .gclk        (gclk_b)
     );
 
-    OR2x2_ASAP7_75t_L u_or (
+    // One AND and one OR a branch, so that the timer infers a clock gating
+    // check on each force
+    AND2x2_ASAP7_75t_L u_force_a (
         .A (gclk_a),
-        .B (gclk_b),
+        .B (~force_a),
+        .Y (branch_a)
+    );
+
+    AND2x2_ASAP7_75t_L u_force_b (
+        .A (gclk_b),
+        .B (~force_b),
+        .Y (branch_b)
+    );
+
+    OR2x2_ASAP7_75t_L u_or (
+        .A (branch_a),
+        .B (branch_b),
         .Y (clk_out)
     );
 
diff -ruN a/rtl/dpu.v b/rtl/dpu.v
--- a/rtl/dpu.v
+++ b/rtl/dpu.v
@@ -88,6 +88,7 @@
     clock_pipe u_clk_pipe (
         .pll_a         (pll_a),
         .pll_b         (pll_b),
+        .pclk          (pclk_root),
         .scan_clk      (scan_clk),
         .scan_mode     (scan_mode),
         .pipe_rst_n    (pipe_rst_n),
