# ============================================================================
# scan_shift.sdc
# Timing constraints for scan shift
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
create_clock -name pll_a    -period 1000.0  [get_ports pll_a]
create_clock -name pll_b    -period 1666.7  [get_ports pll_b]
create_clock -name fclk     -period 1250.0  [get_ports fclk]
create_clock -name pclk     -period 10000.0 [get_ports pclk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -setup 30.0  [get_clocks pll_a]
set_clock_uncertainty -setup 50.0  [get_clocks pll_b]
set_clock_uncertainty -setup 38.0  [get_clocks fclk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold  8.0   [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_clk at all three roots; pll_a and pll_b then clock only the switch flops
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# The scan muxes pass only scan_clk in shift. The functional clock inputs are
# disabled because OpenSTA's clock search does not stop at the constant
# select, and would give every register a second clock.
set_disable_timing -from B1 -to Y \
    [get_cells {u_clk_pipe/u_scan_mux/u_mux u_clk_fabric/u_scan_mux/u_mux u_clk_apb/u_scan_mux/u_mux}]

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
# scan_clk: DFT ports
# ----------------------------------------------------------------------------

set tester       [at_mean_arrival scan_clk]
set scan_inputs  [get_ports {scan_in* scan_en scan_mode}]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$tester -max 4500.0 $scan_inputs
set_input_delay  {*}$tester -min 0.0    $scan_inputs
set_output_delay {*}$tester -max 4500.0 $scan_outputs
set_output_delay {*}$tester -min 0.0    $scan_outputs

# ----------------------------------------------------------------------------
# AXI and APB ports in shift
# ----------------------------------------------------------------------------

# Every register takes its scan input in shift, so data at the AXI and APB
# inputs is never captured and their outputs are not read. The ports are
# bounded by the tester's period instead of a port budget.
set functional_inputs  [get_ports {axi_* apb_*} -filter "direction == input"]
set functional_outputs [get_ports {axi_* apb_* irq} -filter "direction == output"]

# AXI and APB inputs are not captured in shift, bounded by the tester's period
set_max_delay 10000.0 -ignore_clock_latency -from $functional_inputs
# AXI and APB inputs are not captured in shift, so no hold check
set_false_path -hold -from $functional_inputs
# AXI and APB outputs are not read in shift, bounded by the tester's period
set_max_delay 10000.0 -ignore_clock_latency -to $functional_outputs
# AXI and APB outputs are not read in shift, so no hold check
set_false_path -hold -to $functional_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# pipe_rst_n still clears the clock switch on pll_a and pll_b, so it is
# bounded by pll_a
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports pipe_rst_n]
# pipe_rst_n releases through synchronizers, so it has no hold check
set_false_path -hold -from [get_ports pipe_rst_n]

# fclk_rst_n asserts the fclk reset synchronizer asynchronously
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports fclk_rst_n]
# fclk_rst_n releases through a synchronizer, so it has no hold check
set_false_path -hold -from [get_ports fclk_rst_n]

# pclk_rst_n asserts the pclk reset synchronizer asynchronously
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports pclk_rst_n]
# pclk_rst_n releases through a synchronizer, so it has no hold check
set_false_path -hold -from [get_ports pclk_rst_n]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Registers to switch, pll_a side: CLKSEL into a synchronizer, bounded by pll_a
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks pll_a]
# Registers to switch, pll_a side: synchronized, so no hold check
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks pll_a]
# Switch, pll_a side to registers: enable status into a synchronizer, bounded by pll_a
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks pll_a] -to [get_clocks scan_clk]
# Switch, pll_a side to registers: synchronized, so no hold check
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks scan_clk]

# Registers to switch, pll_b side: CLKSEL into a synchronizer, bounded by pll_b
set_max_delay 1666.7 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks pll_b]
# Registers to switch, pll_b side: synchronized, so no hold check
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks pll_b]
# Switch, pll_b side to registers: enable status into a synchronizer, bounded by pll_b
set_max_delay 1666.7 -ignore_clock_latency -from [get_clocks pll_b] -to [get_clocks scan_clk]
# Switch, pll_b side to registers: synchronized, so no hold check
set_false_path -hold -from [get_clocks pll_b] -to [get_clocks scan_clk]

# Switch, pll_a side to pll_b side: enable into a synchronizer, bounded by pll_a
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks pll_a] -to [get_clocks pll_b]
# Switch, pll_a side to pll_b side: synchronized, so no hold check
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks pll_b]
# Switch, pll_b side to pll_a side: enable into a synchronizer, bounded by pll_a
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks pll_b] -to [get_clocks pll_a]
# Switch, pll_b side to pll_a side: synchronized, so no hold check
set_false_path -hold -from [get_clocks pll_b] -to [get_clocks pll_a]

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
