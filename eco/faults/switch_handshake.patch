deliberate test bug: each switch enable flop drops its wait for the other
side, so both gates can be open together during a switch.

--- a/rtl/clock_switch.v
+++ b/rtl/clock_switch.v
@@ -74,7 +74,7 @@
         if (!rst_n)
             enable_a <= 1'b0;
         else
-            enable_a <= run_a_stage2 & ~sel_a_stage2 & ~enable_b_stage2;
+            enable_a <= run_a_stage2 & ~sel_a_stage2;
     end
 
     // ------------------------------------------------------------------------
@@ -115,7 +115,7 @@
         if (!rst_n)
             enable_b <= 1'b0;
         else
-            enable_b <= run_b_stage2 & sel_b_stage2 & ~enable_a_stage2;
+            enable_b <= run_b_stage2 & sel_b_stage2;
     end
 
     // ------------------------------------------------------------------------
