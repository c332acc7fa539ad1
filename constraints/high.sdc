# ============================================================================
# high.sdc
# Timing constraints for high mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name pll_a -period 1000.0  [get_ports pll_a]
create_clock -name pll_b -period 1666.7  [get_ports pll_b]
create_clock -name fclk  -period 1250.0  [get_ports fclk]
create_clock -name pclk  -period 10000.0 [get_ports pclk]

set_clock_uncertainty -setup 30.0  [get_clocks pll_a]
set_clock_uncertainty -setup 50.0  [get_clocks pll_b]
set_clock_uncertainty -setup 38.0  [get_clocks fclk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold  8.0   [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional clocks at every root
set_case_analysis 0 [get_ports scan_mode]
# No shift: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# The switch holds pll_a: the pll_b side of its output OR is tied low. The
# pll_b gate's enable is not used, because OpenSTA propagates no constant
# through an ICG, and the pll_a enable is not tied high, because OpenSTA then
# passes no edge through its ICG.
set_case_analysis 0 [get_pins u_clk_pipe/u_switch/u_or/B]

# pipe_clk is pll_a passed by the switch. It is defined on the switch output,
# where it stops pll_b, which OpenSTA would otherwise still count as a
# second clock at every pipe register despite the case analysis.
create_generated_clock -name pipe_clk -source [get_ports pll_a] -master_clock pll_a \
    -divide_by 1 -combinational [get_pins u_clk_pipe/u_switch/u_or/Y]
set_clock_uncertainty -setup 30.0 [get_clocks pipe_clk]
set_clock_uncertainty -hold  8.0  [get_clocks pipe_clk]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram and fakeregfile macros have only a typical view, so they carry
# twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [get_ports *]

# ----------------------------------------------------------------------------
# fclk: AXI read and write masters
# ----------------------------------------------------------------------------

set fabric       [at_mean_arrival fclk]
set axi_inputs   [get_ports axi_* -filter "direction == input"]
set axi_outputs  [get_ports axi_* -filter "direction == output"]

set_input_delay  {*}$fabric -max 500.0 $axi_inputs
set_input_delay  {*}$fabric -min 0.0   $axi_inputs
set_output_delay {*}$fabric -max 550.0 $axi_outputs
set_output_delay {*}$fabric -min 0.0   $axi_outputs

# ----------------------------------------------------------------------------
# pclk: APB slave and interrupt
# ----------------------------------------------------------------------------

set register     [at_mean_arrival pclk]
set apb_inputs   [get_ports apb_* -filter "direction == input"]
set apb_outputs  [get_ports {apb_* irq} -filter "direction == output"]

set_input_delay  {*}$register -max 4500.0 $apb_inputs
set_input_delay  {*}$register -min 0.0    $apb_inputs
set_output_delay {*}$register -max 4500.0 $apb_outputs
set_output_delay {*}$register -min 0.0    $apb_outputs

# ----------------------------------------------------------------------------
# DFT ports
# ----------------------------------------------------------------------------

# scan_en deselects every SI input in this mode, so nothing from scan_in is
# captured and scan_out is read only in shift. The chain ends are bounded by
# the tester's period instead of a port budget.
set scan_inputs  [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# scan_in reaches only deselected SI inputs, bounded by the tester's period
set_max_delay 10000.0 -ignore_clock_latency -from $scan_inputs
# scan_in reaches only deselected SI inputs, so no hold check
set_false_path -hold -from $scan_inputs
# scan_out is read only in shift, bounded by the tester's period
set_max_delay 10000.0 -ignore_clock_latency -to $scan_outputs
# scan_out is read only in shift, so no hold check
set_false_path -hold -to $scan_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# pipe_rst_n asserts asynchronously in the pipe domain and the clock switch,
# so it is bounded by the fastest clock it reaches, pll_a
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports pipe_rst_n]
# pipe_rst_n releases through synchronizers, so it has no hold check
set_false_path -hold -from [get_ports pipe_rst_n]

# fclk_rst_n asserts asynchronously and is also seen by the pipe domain
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports fclk_rst_n]
# fclk_rst_n releases through synchronizers, so it has no hold check
set_false_path -hold -from [get_ports fclk_rst_n]

# pclk_rst_n asserts asynchronously and is also seen by the pipe domain
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports pclk_rst_n]
# pclk_rst_n releases through synchronizers, so it has no hold check
set_false_path -hold -from [get_ports pclk_rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Pipe to fabric: Gray pointers and handshakes into synchronizers, bounded by pipe_clk
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks pipe_clk] -to [get_clocks fclk]
# Pipe to fabric: synchronized, so no hold check
set_false_path -hold -from [get_clocks pipe_clk] -to [get_clocks fclk]
# Fabric to pipe: Gray pointers and handshakes into synchronizers, bounded by pipe_clk
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks pipe_clk]
# Fabric to pipe: synchronized, so no hold check
set_false_path -hold -from [get_clocks fclk] -to [get_clocks pipe_clk]

# Pipe to registers: acknowledges, status and table data into synchronizers, bounded by pipe_clk
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks pipe_clk] -to [get_clocks pclk]
# Pipe to registers: synchronized, so no hold check
set_false_path -hold -from [get_clocks pipe_clk] -to [get_clocks pclk]
# Registers to pipe: requests and frame registers under a synchronized qualifier, bounded by pipe_clk
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks pipe_clk]
# Registers to pipe: synchronized, so no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks pipe_clk]

# Fabric to registers: acknowledges and status into synchronizers, bounded by fclk
set_max_delay 1250.0 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks pclk]
# Fabric to registers: synchronized, so no hold check
set_false_path -hold -from [get_clocks fclk] -to [get_clocks pclk]
# Registers to fabric: requests and frame registers under a synchronized qualifier, bounded by fclk
set_max_delay 1250.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks fclk]
# Registers to fabric: synchronized, so no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks fclk]

# Switch, pll_a side to pll_b side: enable into a synchronizer, bounded by pll_a
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks pll_a] -to [get_clocks pll_b]
# Switch, pll_a side to pll_b side: synchronized, so no hold check
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks pll_b]
# Switch, pll_b side to pll_a side: enable into a synchronizer, bounded by pll_a
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks pll_b] -to [get_clocks pll_a]
# Switch, pll_b side to pll_a side: synchronized, so no hold check
set_false_path -hold -from [get_clocks pll_b] -to [get_clocks pll_a]

# Registers to switch, pll_a side: CLKSEL into a synchronizer, bounded by pll_a
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks pll_a]
# Registers to switch, pll_a side: synchronized, so no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks pll_a]
# Switch, pll_a side to registers: enable status into a synchronizer, bounded by pll_a
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks pll_a] -to [get_clocks pclk]
# Switch, pll_a side to registers: synchronized, so no hold check
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks pclk]

# Registers to switch, pll_b side: CLKSEL into a synchronizer, bounded by pll_b
set_max_delay 1666.7 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks pll_b]
# Registers to switch, pll_b side: synchronized, so no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks pll_b]
# Switch, pll_b side to registers: enable status into a synchronizer, bounded by pll_b
set_max_delay 1666.7 -ignore_clock_latency -from [get_clocks pll_b] -to [get_clocks pclk]
# Switch, pll_b side to registers: synchronized, so no hold check
set_false_path -hold -from [get_clocks pll_b] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Force of a stopped source
# ----------------------------------------------------------------------------

set force_flops [get_cells {u_clk_pipe/u_switch/force_a* u_clk_pipe/u_switch/force_b*}]
set force_set   [get_cells u_clk_pipe/u_switch/reset_long_n*]

# reset_long_n sets the force flops only on a branch that has been low or
# stopped for 20 ns or more, and its release passes both force stages of
# the source, so it is bounded by the fastest clock it reaches, pll_a
set_max_delay 1000.0 -ignore_clock_latency -from $force_set -to $force_flops
# reset_long_n releases through the force stages, so it has no hold check
set_false_path -hold -from $force_set -to $force_flops
