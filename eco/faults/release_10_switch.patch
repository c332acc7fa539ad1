deliberate test bug: both force inputs of the AND2 gates are tied inactive,
which leaves the release 1.0 switch, so a source that stops high holds
pipe_clk high through pipe_rst_n and every CLKSEL write.

--- a/rtl/clock_switch.v
+++ b/rtl/clock_switch.v
@@ -190,13 +190,13 @@
     // check on each force
     AND2x2_ASAP7_75t_L u_force_a (
         .A (gclk_a),
-        .B (~force_a),
+        .B (1'b1),
         .Y (branch_a)
     );
 
     AND2x2_ASAP7_75t_L u_force_b (
         .A (gclk_b),
-        .B (~force_b),
+        .B (1'b1),
         .Y (branch_b)
     );
 
