# ============================================================================
# Makefile
# Build, check and sign-off entry points
# ============================================================================

SHELL        := /bin/bash
FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
SIGNOFF      := signoff run signoff/dpu.toml
FLOW         := $(MAKE) -C flow NUM_CORES=$(NUM_CORES)

.PHONY: ci cases model bench switch switch-netlist scan xcheck resets check-rtl synth floorplan place cts shift route final \
        eco early check-floorplan check-clocks check-slvt signoff views check-views clean \
        eco-ci eco-copy eco-synth eco-stage eco-gating eco-checks eco-signoff

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The bench, coverage and mutants need only the sources, so they run beside
# the layout checks, and their log is printed once both are done. The layout
# checks read the placed database of the flow's own CI target, built without
# metrics reports.
ci: check-rtl switch xcheck eco-ci
	mkdir -p build/signoff-ci
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci/bench \
	    > build/signoff-ci/bench.log 2>&1 & bench=$$!; \
	$(FLOW) ci_place BUILD=$(abspath build/flow-ci) ORFS_ARGS=SKIP_REPORT_METRICS=1 && \
	$(SIGNOFF) --early build/flow-ci/results/3_place.odb && \
	DPU_ODB=build/flow-ci/results/3_place.odb $(MAKE) check-floorplan; layout=$$?; \
	wait $$bench; bench_status=$$?; \
	cat build/signoff-ci/bench.log; \
	test $$layout -eq 0 -a $$bench_status -eq 0

# The ECO's configuration against the lock, and the switchover simulation of
# the patched RTL with its planted faults
eco-ci: eco-copy
	signoff run signoff/dpu_eco.toml --only lock --out build/signoff-ci/eco-lock
	$(ECO_SOURCE)/tests/switch/run.sh
	$(ECO_SOURCE)/tests/switch/run.sh --bad

# ----------------------------------------------------------------------------
# Model, cases and own simulations
# ----------------------------------------------------------------------------

model:
	python3 model/dpu_model.py --selftest

cases:
	python3 model/gen_cases.py

check-rtl: model
	python3 model/gen_cases.py > /dev/null && git diff --exit-code --stat tests/cases

bench:
	tb/run.sh all

switch:
	tests/switch/run.sh
	tests/switch/run.sh --bad

# Switchover on the routed netlist with SDF at SS and FF; each corner's
# broken variant must be caught
switch-netlist:
	tests/switch/run.sh --netlist=build/flow/results --corner=SS
	tests/switch/run.sh --netlist=build/flow/results --corner=FF
	tests/switch/run.sh --netlist=build/flow/results --corner=SS --bad
	tests/switch/run.sh --netlist=build/flow/results --corner=FF --bad=sdf

scan:
	tests/scan/run.sh
	tests/scan/run.sh --bad

xcheck:
	tests/xcheck/run.sh
	tests/xcheck/run.sh --bad

# Resets in mid-frame, in the first cycle after release, at minimum length
# from random states, and across every clock-edge interval of two
# handshakes and the source FIFO's pointers; planted faults must be caught.
# Seed 687427203 puts a pclk reset early in a HIST_CLEAR, the case that the
# settle step first got wrong.
resets:
	tests/resets/run.sh --bad
	tests/resets/run.sh
	tests/resets/run.sh --seed=687427203

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth floorplan place cts shift route final:
	$(FLOW) $@

early:
	$(SIGNOFF) --early build/flow/results/3_place.odb

check-floorplan:
	openroad -exit -no_init scripts/check_floorplan.tcl

# Insertion and skew from the PLL and fclk pins, both modes, SS and FF
check-clocks:
	for mode in high low; do DPU_MODE=$$mode openroad -exit -no_init scripts/clock_report.tcl || exit 1; done

# SLVT share of the routed design; a limit of 5% must fail
check-slvt:
	DPU_ODB=build/flow/results/6_final.odb openroad -exit -no_init scripts/timing_report.tcl
	! DPU_SLVT_LIMIT=0.05 DPU_ODB=build/flow/results/6_final.odb openroad -exit -no_init scripts/timing_report.tcl > /dev/null

# ----------------------------------------------------------------------------
# Sign-off and hand-off views
# ----------------------------------------------------------------------------

# Shift-mode hold and late slew left on the routed database; sign-off reads
# this stage's database (6_final)
eco:
	$(FLOW) eco

# Every check runs; the target fails at the end if any of them failed
signoff: eco
	status=0; \
	for check in switch switch-netlist xcheck resets scan check-floorplan check-clocks check-slvt; do \
	    $(MAKE) $$check || { echo "FAILED: $$check"; status=1; }; \
	done; \
	$(SIGNOFF) || status=1; \
	exit $$status

# GDS, LEF, Liberty (SS and FF), netlist, SPEF and the SDC of each mode from
# DPU_RESULTS and DPU_STAGE (default: the eco stage's database); the check
# must reject a LEF copy missing a pin and an SS model copy missing an arc
views: eco
	DPU_CORNER=SS openroad -threads 2 -exit -no_init scripts/views.tcl
	DPU_CORNER=FF openroad -threads 2 -exit -no_init scripts/views.tcl
	$(MAKE) check-views

check-views:
	openroad -exit -no_init scripts/check_views.tcl
	DPU_VIEWS_BAD=lef openroad -exit -no_init scripts/check_views.tcl
	DPU_VIEWS_BAD=lib openroad -exit -no_init scripts/check_views.tcl

# ----------------------------------------------------------------------------
# Release 1.1: switch combiner ECO on the release 1.0 database
# ----------------------------------------------------------------------------

# The patches in eco/ apply to a copy of the repository under build/eco/src;
# the frozen files stay as they are. The copy is laid again from the
# repository's files whenever make runs, and its flow skips synthesis when
# the patched RTL's content has not changed.
ECO_SOURCE   := build/eco/src
ECO_BUILD    := $(abspath build/eco/flow)
ECO_PATCHES  := eco/rtl.patch eco/constraints.patch eco/tests.patch
ECO_ORFS     := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(abspath $(ECO_SOURCE))/flow/config.mk \
                WORK_HOME=$(ECO_BUILD) RESULTS_DIR=$(ECO_BUILD)/results \
                LOG_DIR=$(ECO_BUILD)/logs REPORTS_DIR=$(ECO_BUILD)/reports \
                OBJECTS_DIR=$(ECO_BUILD)/objects OUTLINE_FILE=$(abspath build/flow/outline.mk) \
                NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
ECO_STAGE    := $(ECO_PATCHES) eco/cell_patch.py eco/eco_switch.tcl build/flow/results/6_final.odb
ECO_ITER     ?= 64

eco-copy:
	rm -rf $(ECO_SOURCE).part && mkdir -p $(ECO_SOURCE).part
	git ls-files | grep -v '^runs/' | tar -cf - -T - | tar -xf - -C $(ECO_SOURCE).part
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE).part < $$patch || exit 1; done
	mkdir -p $(ECO_SOURCE).part/build && ln -s ../../flow $(ECO_SOURCE).part/build/flow
	rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).part $(ECO_SOURCE)
	python3 eco/design_json.py design.json $(ECO_SOURCE) > build/eco/design.json

eco-synth: eco-copy
	$(MAKE) -C $(ECO_SOURCE)/flow synth BUILD=$(ECO_BUILD) NUM_CORES=$(NUM_CORES)

# The stage reruns when the hash of its inputs differs from the last run's
eco-stage: eco eco-synth
	@mkdir -p $(ECO_BUILD)/stamps $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@hash=$$(cat $(ECO_STAGE) $(ECO_BUILD)/results/1_2_yosys.v | sha256sum | cut -c1-16); \
	if [ "$$hash" = "$$(cat $(ECO_BUILD)/stamps/eco_stage 2>/dev/null)" ]; then \
	    echo "eco-stage: up to date"; \
	else \
	    rm -f $(ECO_BUILD)/stamps/eco_stage $(ECO_BUILD)/results/6_1_fill.odb $(ECO_BUILD)/results/6_final.* && \
	    python3 eco/cell_patch.py --old build/flow/results/1_2_yosys.v \
	        --new $(ECO_BUILD)/results/1_2_yosys.v --module clock_switch \
	        --path u_clk_pipe/u_switch --port-net pclk=pclk_root \
	        --out $(ECO_BUILD)/results/eco_cells.txt && \
	    cp build/flow/results/6_final.odb $(ECO_BUILD)/results/6_0_release.odb && \
	    cp build/flow/results/6_final.sdc $(ECO_BUILD)/results/6_0_release.sdc && \
	    cp build/flow/reports/scan_chains.txt $(ECO_BUILD)/reports/scan_chains.txt && \
	    DPU_CELL_PATCH=$(ECO_BUILD)/results/eco_cells.txt DPU_ECO_ROUTE_ITER=$(ECO_ITER) \
	        $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco_switch.tcl) RUN_LOG_NAME_STEM=6_0_eco_switch && \
	    test -f $(ECO_BUILD)/results/6_1_fill.odb && \
	    cp $(ECO_SOURCE)/flow/flow.sdc $(ECO_BUILD)/results/6_1_fill.sdc && \
	    $(ECO_ORFS) do-6_report do-gds && \
	    test -f $(ECO_BUILD)/results/6_final.gds && \
	    $(MAKE) eco-gating && \
	    echo "$$hash" > $(ECO_BUILD)/stamps/eco_stage; \
	fi

# The force gates' clock gating checks in high and low at SS and FF, one
# session each; the ECO stage fails unless all four pass. In scan_shift the
# switch's output is disabled at the scan mux, so it clocks no register and
# the timer infers no gating check there. The OR gate of the two branches
# has no gating check, so the check must fail on it.
eco-gating:
	@status=0; \
	for mode in high low; do \
	    for corner in SS FF; do \
	        echo "$$mode $$corner"; \
	    done; \
	done | xargs -P 3 -n 2 sh -c 'cd $(ECO_SOURCE) && DPU_MODE=$$0 DPU_CORNER=$$1 \
	    openroad -exit -no_init -threads 2 $(abspath eco/gating_check.tcl) \
	    > $(abspath build/eco)/gating_$$0_$$1.log 2>&1'; \
	for mode in high low; do \
	    for corner in SS FF; do \
	        grep -E "^(pass|FAIL|GATING)" build/eco/gating_$${mode}_$$corner.log; \
	        grep -q "^GATING PASS" build/eco/gating_$${mode}_$$corner.log || status=1; \
	    done; \
	done; \
	(cd $(ECO_SOURCE) && DPU_MODE=high DPU_CORNER=SS DPU_GATES=u_clk_pipe/u_switch/u_or \
	    openroad -exit -no_init -threads 2 $(abspath eco/gating_check.tcl)) > build/eco/gating_bad.log 2>&1; \
	grep -q "^GATING FAIL" build/eco/gating_bad.log && echo "gating check: the OR gate, which has none, caught" || \
	    { echo "gating check: the OR gate not caught"; status=1; }; \
	exit $$status

# The release's own checks, run in the patched copy, whose build/flow is the
# ECO's flow folder; the netlist switchover's two force faults at SS and FF;
# the wires that the ECO changed, with a destroyed trunk that must be
# caught
ECO_CHECKS   := switch switch-netlist xcheck resets scan check-clocks check-slvt

eco-checks: eco-stage
	status=0; \
	for check in $(ECO_CHECKS); do \
	    $(MAKE) -C $(ECO_SOURCE) $$check || { echo "FAILED: $$check"; status=1; }; \
	done; \
	for corner in SS FF; do \
	    (cd $(ECO_SOURCE) && tests/switch/run.sh --netlist=build/flow/results --corner=$$corner \
	        --bad=force --case=resetphase) || { echo "FAILED: force fault at $$corner"; status=1; }; \
	    (cd $(ECO_SOURCE) && tests/switch/run.sh --netlist=build/flow/results --corner=$$corner \
	        --bad=noforce --case=stophigh) || { echo "FAILED: no-force fault at $$corner"; status=1; }; \
	done; \
	openroad -python eco/wire_check.py build/flow/results/6_final.odb $(ECO_BUILD)/results/6_final.odb \
	    > build/eco/wire_check.log 2>&1; \
	grep -E "^(nets|WIRES)" build/eco/wire_check.log; \
	grep -q "^WIRES PASS" build/eco/wire_check.log || { echo "FAILED: wires"; status=1; }; \
	openroad -exit -no_init eco/faults/ndr_wire.tcl > build/eco/wire_fault.log 2>&1; \
	openroad -python eco/wire_check.py build/flow/results/6_final.odb build/eco/wire_fault.odb \
	    > build/eco/wire_check_fault.log 2>&1; \
	grep -q "^WIRES FAIL" build/eco/wire_check_fault.log && echo "wire check: destroyed trunk caught" || \
	    { echo "FAILED: wire check missed the destroyed trunk"; status=1; }; \
	exit $$status

# Every check runs; the target fails at the end if any of them failed
eco-signoff: eco-stage
	status=0; \
	$(MAKE) eco-checks || status=1; \
	signoff run signoff/dpu_eco.toml || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/flow-ci build/signoff build/tb build/eco
