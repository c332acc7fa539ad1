# ============================================================================
# config.mk
# Flow settings of the composition engine
# ============================================================================

export PROJECT_DIR      := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR         := $(PROJECT_DIR)/flow

export PLATFORM          = asap7
export DESIGN_NAME       = dpu
export DESIGN_NICKNAME   = dpu

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export VERILOG_FILES     = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE          = $(FLOW_DIR)/flow.sdc
export DPU_SDC           = $(FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT      = LVT RVT SLVT

MACRO_NAMES              = fakeram7_256x32 fakeregfile_64x64 fakeram_32x46
MACRO_LEFS               = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LIBS               = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export ADDITIONAL_LEFS   = $(MACRO_LEFS)
export ADDITIONAL_LIBS   = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY   = fake.*

export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock adder map and ABC's fine pass give slow arithmetic at this size.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# flow/outline.tcl writes the outline fixed at RTL freeze.
-include $(OUTLINE_FILE)

export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan.tcl
# The pin constraints are stored in the database, so the place stage's pin
# placer keeps every pin on its side.
export PLACE_PINS_ARGS     = -min_distance 2 -min_distance_in_tracks
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl

export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains are stitched by location once the flops have their global places,
# ahead of repair and legalization.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# The resizer repairs the scan_mode net as a signal (see pre_resize.tcl).
export PRE_RESIZE_TCL      = $(FLOW_DIR)/pre_resize.tcl
export POST_RESIZE_TCL     = $(FLOW_DIR)/post_resize.tcl

# Slew and load are repaired with a margin: the first routed database had
# high-fanout selects 5% over the 320 ps limit at SS once extracted.
export SLEW_MARGIN         = 15
export CAP_MARGIN          = 10

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# The unit trees are built of the two strongest SLVT buffers: with BUFx8 in
# the list, the builder put it on the middle levels at 45 ps a stage. The
# pipe_clk levels above the unit gates are replaced by a trunk in post_cts.tcl.
export PRE_CTS_TCL         = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -balance_levels \
                             -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
                             -root_buf BUFx16f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(FLOW_DIR)/post_cts.tcl
# Hold margin of the tree and global-route repairs. At 10 ps, R9's
# sign-off read one SI pin 1.2 ps short at FF in high and low (the flow's
# extraction and the sign-off's differ by 11 ps there).
export HOLD_SLACK_MARGIN   = 15
export SETUP_SLACK_MARGIN  = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Clock wires stay on the layers that the tree was estimated on.
export MIN_CLK_ROUTING_LAYER = M5

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final.tcl
