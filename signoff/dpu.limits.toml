# dpu: limits from the specification

kind = "block"
kit = "asap7"
cells = 98000                          # ceiling, twice the planned 49,000

[limits]
ir_drop_pct = 2.0                      # static drop per rail

[routing]
top_layer = "M7"                       # signals on M1 to M7
top_supply_layer = "M9"                # M8 and M9 carry the grid

[power.macro_mw]
fakeram7_256x32 = 1.5
fakeregfile_64x64 = 1.0
fakeram_32x46 = 0.5

# clocks: 3% of the period for setup, 8 ps for hold

[[timing.clock]]
name = ["pll_a"]
modes = ["high", "low", "scan_shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pll_b"]
modes = ["high", "low", "scan_shift"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["pipe_clk"]
modes = ["high"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.clock]]
name = ["pipe_clk"]
modes = ["low"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.050]
optional = true

[[timing.clock]]
name = ["fclk"]
modes = ["high", "low", "scan_shift"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["pclk"]
modes = ["high", "low", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.050]

# ports: budgets by interface, then drive and load for every port

[[timing.port]]
name = ["axi_*"]
modes = ["high", "low"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["high", "low"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput per 1000 pipe_clk cycles; 4K at 120 Hz is 995.3 at 1.0 GHz

[[goal]]
figure = "bench_pixels_per_kcycle"             # output pixels, unscaled
min = 996.0

[[goal]]
figure = "bench_upscale_pixels_per_kcycle"     # output pixels, 2x upscale
min = 996.0

[[goal]]
figure = "bench_downscale_input_per_kcycle"    # fetched input pixels, 2x downscale
min = 996.0

# outline fixed at RTL freeze: 196.02 x 196.02 um die at 52% starting utilization

[[goal]]
figure = "die_area_um2"
max = 38424.0
