# ============================================================================
# dpu.toml
# Sign-off configuration of the composition engine
# ============================================================================

include = "signoff/dpu.limits.toml"
design  = "design.json"
patience = 4

[vars]
stage = "6_pre_eco"                   # the final stage's database; 6_final is the eco stage's

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/results/1_2_yosys.v"
odb   = "build/flow/results/$stage.odb"
gds   = "build/flow/results/$stage.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "high"
sdc  = ["constraints/high.sdc"]

[[mode]]
name = "low"
sdc  = ["constraints/low.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bumps for integration: one VDD and one VSS bump every 50 um in each
# direction, each on the nearest M9 strap of its net; the sites over the PLL
# keep-out have no strap and feed nothing.
[power]
sources.VDD = [
    ["M9", 23.785, 25.0],
    ["M9", 23.785, 75.0],
    ["M9", 23.785, 125.0],
    ["M9", 23.785, 175.0],
    ["M9", 73.785, 25.0],
    ["M9", 73.785, 75.0],
    ["M9", 73.785, 125.0],
    ["M9", 73.785, 175.0],
    ["M9", 123.785, 25.0],
    ["M9", 123.785, 75.0],
    ["M9", 123.785, 125.0],
    ["M9", 123.785, 175.0],
    ["M9", 173.785, 75.0],
    ["M9", 173.785, 125.0],
    ["M9", 173.785, 175.0],
]
sources.VSS = [
    ["M9", 33.16, 25.0],
    ["M9", 33.16, 75.0],
    ["M9", 33.16, 125.0],
    ["M9", 33.16, 175.0],
    ["M9", 83.16, 25.0],
    ["M9", 83.16, 75.0],
    ["M9", 83.16, 125.0],
    ["M9", 83.16, 175.0],
    ["M9", 133.16, 25.0],
    ["M9", 133.16, 75.0],
    ["M9", 133.16, 125.0],
    ["M9", 133.16, 175.0],
    ["M9", 183.16, 75.0],
    ["M9", 183.16, 125.0],
    ["M9", 183.16, 175.0],
]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = [
    "u_clk_pipe.u_switch.enable_a",
    "u_clk_pipe.u_switch.enable_b",
    "u_dst_fifo.r_gray",
    "u_dst_fifo.w_gray",
    "u_fab_ctrl.fclk_ack",
    "u_fab_ctrl.fclk_axi_err",
    "u_fab_ctrl.fclk_done",
    "u_fab_ctrl.fifo_flush",
    "u_out_fifo.r_gray",
    "u_out_fifo.w_gray",
    "u_pipe_ctrl.fifo_flush",
    "u_pipe_ctrl.pipe_ack",
    "u_pipe_ctrl.pipe_done",
    "u_pipe_ctrl.tbl_ack",
    "u_regs.clksel",
    "u_regs.frame_req",
    "u_regs.tbl_req",
    "u_src_fifo.r_gray",
    "u_src_fifo.w_gray",
]
reason = "Gray FIFO pointers, handshake and reset-state levels, CLKSEL and the switch enables, each into a two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["pipe_rst_n"]
to     = ["u_clk_pipe.u_switch.enable_a", "u_clk_pipe.u_switch.enable_b"]
reason = "asynchronous clear of the switch enables, so pipe_rst_n stops both gates with no source clock running; the clear is released behind the two-flop run chains, so its release never meets an enable edge"

[[crossing]]
scheme = "reset"
from   = ["pipe_rst_n"]
reason = "asynchronous port: the pipe reset synchronizer, the CLKSEL reset synchronizer in pclk, and the clock switch's synchronizer and enable flops, which it clears with no clock running"

[[crossing]]
scheme = "reset"
from   = ["fclk_rst_n"]
to     = ["u_clk_fabric.u_rst.stage1", "u_clk_fabric.u_rst.stage2"]
reason = "asynchronous port into the fclk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["pclk_rst_n"]
to     = ["u_clk_apb.u_rst.stage1", "u_clk_apb.u_rst.stage2"]
reason = "asynchronous port into the pclk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = [
    "u_clk_fabric.u_rst.stage2",
    "u_clk_pipe.rst_seen",
    "u_clk_pipe.u_rst.stage2",
    "u_regs.pipe_hold",
]
reason = "a domain's reset state and the timeout hold assert the pipe reset synchronizer asynchronously"

[[crossing]]
scheme = "qualified"
from   = [
    "u_regs.cfg_csc1_m",
    "u_regs.cfg_csc1_off",
    "u_regs.cfg_csc2_m",
    "u_regs.cfg_csc2_off",
    "u_regs.cfg_ctrl",
    "u_regs.cfg_galpha",
    "u_regs.cfg_hstep",
    "u_regs.cfg_out_height",
    "u_regs.cfg_out_width",
    "u_regs.cfg_src_height",
    "u_regs.cfg_src_width",
    "u_regs.cfg_stripe_width",
    "u_regs.cfg_vstep",
    "u_regs.dst_base",
    "u_regs.dst_stride",
    "u_regs.out_base",
    "u_regs.out_pitch",
    "u_regs.src_base",
    "u_regs.src_stride",
]
reason = "frame registers, copied by each unit only in the cycle of its frame_start, which follows the synchronized frame request; software may rewrite them during a frame"

[[crossing]]
scheme = "qualified"
from   = [
    "u_regs.tbl_addr",
    "u_regs.tbl_sel",
    "u_regs.tbl_wdata",
    "u_regs.tbl_write",
]
reason = "table access fields, held while the request is high and copied when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = [
    "u_pipe_ctrl.tbl_rdata",
]
reason = "table read data, held while the acknowledge is high and taken when the synchronized acknowledge is seen"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
    "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
    "axi_arsize[1]", "axi_arsize[2]",
    "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
    "axi_arid[1]", "axi_arid[2]", "axi_arid[3]",
    "axi_arburst", "axi_arcache", "axi_arprot",
    "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
    "axi_awlen", "axi_awsize", "axi_awburst", "axi_awid", "axi_awcache", "axi_awprot",
    "axi_wstrb", "axi_wlast",
]
reason = "AXI attributes fixed by the interface: 16-byte aligned reads, bursts of at most 16 beats, IDs 0 and 1, INCR, one-beat full-strobe tile writes"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "axi_rid[1]", "axi_rid[2]", "axi_rid[3]"]
reason = "registers are word aligned, and only read IDs 0 and 1 are issued"
