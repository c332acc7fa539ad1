# ============================================================================
# Makefile
# Flow stages of the composition engine
# ============================================================================

SHELL        := /bin/bash
FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
PROJECT      := $(abspath ..)
BUILD        ?= $(PROJECT)/build/flow
STAMPS       := $(BUILD)/stamps

# DFFHQx4 has no scan twin, and the platform's list would overwrite it from
# the design configuration, so the whole list is given here.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS         := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(CURDIR)/config.mk \
                WORK_HOME=$(BUILD) \
                RESULTS_DIR=$(BUILD)/results \
                LOG_DIR=$(BUILD)/logs \
                REPORTS_DIR=$(BUILD)/reports \
                OBJECTS_DIR=$(BUILD)/objects \
                OUTLINE_FILE=$(BUILD)/outline.mk \
                NUM_CORES=$(NUM_CORES) \
                DONT_USE_CELLS="$(DONT_USE)" $(ORFS_ARGS)

export DPU_BUILD := $(BUILD)

OPENROAD     := openroad -no_init -threads $(NUM_CORES) -exit

.PHONY: synth floorplan place cts shift route final eco clock_report timing_report clean

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

SYNTH_INPUTS     := $(sort $(wildcard $(PROJECT)/rtl/*.v)) config.mk flow.sdc \
                    $(PROJECT)/constraints/high.sdc
FLOORPLAN_INPUTS := outline.tcl floorplan.tcl pins.tcl macros.tcl tapcell.tcl pdn.tcl \
                    scan_replace.tcl
PLACE_INPUTS     := scan_stitch.tcl pre_resize.tcl post_resize.tcl
CTS_INPUTS       := pre_cts.tcl post_cts.tcl
SHIFT_INPUTS     := shift.tcl shift_setup.tcl mode_check.tcl liberty_icg.tcl $(PROJECT)/constraints/scan_shift.sdc \
                    $(PROJECT)/constraints/high.sdc $(PROJECT)/constraints/low.sdc
ROUTE_INPUTS     :=
FINAL_INPUTS     := pre_final.tcl
ECO_INPUTS       := eco_setup.tcl eco.tcl liberty_icg.tcl $(PROJECT)/constraints/scan_shift.sdc \
                    $(PROJECT)/constraints/high.sdc

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns when the hash of its inputs and of the stage before it
# differs from the one it last ran with; file times play no part.
define stage_hash
$$(cat $(1) $(if $(2),$(STAMPS)/$(2)) 2>/dev/null | sha256sum | cut -c1-16)
endef

define run_stage
	@mkdir -p $(STAMPS) $(BUILD)/logs
	@hash=$(call stage_hash,$(2),$(3)); \
	if [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	    echo "$(1): up to date"; \
	else \
	    rm -f $(STAMPS)/$(1) && \
	    $(4) && \
	    echo "$$hash" > $(STAMPS)/$(1); \
	fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# OpenSTA's netlist reader refuses 'signed', which Yosys writes on the ports
# of kept modules; in a mapped netlist it has no meaning, so it is dropped.
UNSIGN       := sed -i -E 's/^( *(input|output|inout|wire|reg)) signed /\1 /' $(BUILD)/results/1_2_yosys.v

synth:
	$(call run_stage,synth,$(SYNTH_INPUTS),,\
	    $(ORFS) clean_synth do-yosys-canonicalize do-yosys && $(UNSIGN) && $(ORFS) do-1_synth)

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),synth,\
	    $(OPENROAD) outline.tcl && $(ORFS) clean_floorplan do-floorplan)

place: floorplan
	$(call run_stage,place,$(PLACE_INPUTS),floorplan,$(ORFS) clean_place do-place)

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),place,$(ORFS) clean_cts do-cts)

# Shift-mode hold and removal are repaired on the built tree, against the
# scan_shift constraints alone (4_2_shift.odb, which replaces 4_cts.odb);
# shift_setup.tcl then swaps cells for high-mode setup below the post-tree
# margin, and high, low and scan_shift are checked at both corners. ORFS's
# run target pipes
# through tee and loses the exit status, so each session's own output file
# is the proof that it finished.
shift: cts
	$(call run_stage,shift,$(SHIFT_INPUTS),cts,\
	    rm -f $(BUILD)/results/4_2_shift.odb $(BUILD)/results/4_2_shift_setup.odb \
	        $(BUILD)/results/4_2_mode_*.ok && \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/shift.tcl RUN_LOG_NAME_STEM=4_2_shift && \
	    test -f $(BUILD)/results/4_2_shift.odb && \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/shift_setup.tcl RUN_LOG_NAME_STEM=4_2_shift_setup && \
	    test -f $(BUILD)/results/4_2_shift_setup.odb && \
	    mv $(BUILD)/results/4_2_shift_setup.odb $(BUILD)/results/4_2_shift.odb && \
	    for mode in high low scan_shift; do \
	        DPU_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(CURDIR)/mode_check.tcl RUN_LOG_NAME_STEM=4_2_check_$$mode && \
	        ! grep -q "ERROR" $(BUILD)/logs/4_2_check_$$mode.log && \
	        grep -q "FLW-0963.*$$mode fast hold" $(BUILD)/logs/4_2_check_$$mode.log || exit 1; \
	    done && \
	    cp $(BUILD)/results/4_2_shift.odb $(BUILD)/results/4_cts.odb)

route: shift
	$(call run_stage,route,$(ROUTE_INPUTS),shift,$(ORFS) clean_route do-route)

final: route
	$(call run_stage,final,$(FINAL_INPUTS),route,$(ORFS) clean_finish do-finish do-gds && \
	    cp $(BUILD)/results/6_final.odb $(BUILD)/results/6_pre_eco.odb && \
	    cp $(BUILD)/results/6_final.spef $(BUILD)/results/6_pre_eco.spef && \
	    cp $(BUILD)/results/6_final.gds $(BUILD)/results/6_pre_eco.gds)

# The ECO edits the final database (kept as 6_pre_eco.odb, so that the stage
# can run again): eco_setup.tcl finds cell swaps for functional setup in
# high mode, and eco.tcl applies them with its shift repair and writes
# 6_1_fill.odb, from which
# the flow's report and GDS steps write 6_final.* again. ORFS's run target
# pipes through tee and loses the exit status, so the database that eco.tcl
# writes last is the proof that it finished.
eco: final
	$(call run_stage,eco,$(ECO_INPUTS),final,\
	    rm -f $(BUILD)/results/6_1_fill.odb $(BUILD)/results/eco_setup_swaps.txt && \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco_setup.tcl RUN_LOG_NAME_STEM=6_0_eco_setup && \
	    test -f $(BUILD)/results/eco_setup_swaps.txt && \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco && \
	    test -f $(BUILD)/results/6_1_fill.odb && \
	    $(ORFS) do-6_report do-gds)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# CI places in its own folder, without the timing and routability modes of
# global placement or the optimizer after legalization. Its checks judge
# constraints, macros, supplies, the floorplan and the chains, never slack
# or congestion.
.PHONY: ci_place
ci_place: floorplan
	$(call run_stage,ci_place,$(PLACE_INPUTS),floorplan,\
	    $(ORFS) clean_place do-place GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 ENABLE_DPO=0)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The first run builds the trial tree on the placed design, the second
# measures it in low mode.
clock_report: place
	cd $(PROJECT) && for mode in high low; do \
	    DPU_MODE=$$mode $(OPENROAD) scripts/clock_report.tcl || exit 1; \
	done 2>&1 | tee $(BUILD)/logs/clock_report.log

timing_report: place
	cd $(PROJECT) && $(OPENROAD) scripts/timing_report.tcl 2>&1 | tee $(BUILD)/logs/timing_report.log

clean:
	rm -rf $(BUILD)
