diff -ruN a/constraints/high.sdc b/constraints/high.sdc
--- a/constraints/high.sdc
+++ b/constraints/high.sdc
@@ -186,3 +186,17 @@
 set_max_delay 1666.7 -ignore_clock_latency -from [get_clocks pll_b] -to [get_clocks pclk]
 # Switch, pll_b side to registers: synchronized, so no hold check
 set_false_path -hold -from [get_clocks pll_b] -to [get_clocks pclk]
+
+# ----------------------------------------------------------------------------
+# Force of a stopped source
+# ----------------------------------------------------------------------------
+
+set force_flops [get_cells {u_clk_pipe/u_switch/force_a* u_clk_pipe/u_switch/force_b*}]
+set force_set   [get_cells u_clk_pipe/u_switch/reset_long_n*]
+
+# reset_long_n sets the force flops only on a branch that has been low or
+# stopped for 20 ns or more, and its release passes both force stages of
+# the source, so it is bounded by the fastest clock it reaches, pll_a
+set_max_delay 1000.0 -ignore_clock_latency -from $force_set -to $force_flops
+# reset_long_n releases through the force stages, so it has no hold check
+set_false_path -hold -from $force_set -to $force_flops
diff -ruN a/constraints/low.sdc b/constraints/low.sdc
--- a/constraints/low.sdc
+++ b/constraints/low.sdc
@@ -186,3 +186,17 @@
 set_max_delay 1666.7 -ignore_clock_latency -from [get_clocks pll_b] -to [get_clocks pclk]
 # Switch, pll_b side to registers: synchronized, so no hold check
 set_false_path -hold -from [get_clocks pll_b] -to [get_clocks pclk]
+
+# ----------------------------------------------------------------------------
+# Force of a stopped source
+# ----------------------------------------------------------------------------
+
+set force_flops [get_cells {u_clk_pipe/u_switch/force_a* u_clk_pipe/u_switch/force_b*}]
+set force_set   [get_cells u_clk_pipe/u_switch/reset_long_n*]
+
+# reset_long_n sets the force flops only on a branch that has been low or
+# stopped for 20 ns or more, and its release passes both force stages of
+# the source, so it is bounded by the fastest clock it reaches, pll_a
+set_max_delay 1000.0 -ignore_clock_latency -from $force_set -to $force_flops
+# reset_long_n releases through the force stages, so it has no hold check
+set_false_path -hold -from $force_set -to $force_flops
diff -ruN a/constraints/scan_shift.sdc b/constraints/scan_shift.sdc
--- a/constraints/scan_shift.sdc
+++ b/constraints/scan_shift.sdc
@@ -140,3 +140,17 @@
 set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks pll_b] -to [get_clocks pll_a]
 # Switch, pll_b side to pll_a side: synchronized, so no hold check
 set_false_path -hold -from [get_clocks pll_b] -to [get_clocks pll_a]
+
+# ----------------------------------------------------------------------------
+# Force of a stopped source
+# ----------------------------------------------------------------------------
+
+set force_flops [get_cells {u_clk_pipe/u_switch/force_a* u_clk_pipe/u_switch/force_b*}]
+set force_set   [get_cells u_clk_pipe/u_switch/reset_long_n*]
+
+# reset_long_n sets the force flops only on a branch that has been low or
+# stopped for 20 ns or more, and its release passes both force stages of
+# the source, so it is bounded by the fastest clock it reaches, pll_a
+set_max_delay 1000.0 -ignore_clock_latency -from $force_set -to $force_flops
+# reset_long_n releases through the force stages, so it has no hold check
+set_false_path -hold -from $force_set -to $force_flops
