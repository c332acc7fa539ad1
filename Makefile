# ============================================================================
# Makefile
# Build, check and sign-off entry points
# ============================================================================

SHELL        := /bin/bash
FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
SIGNOFF      := signoff run signoff/dpu.toml
FLOW         := $(MAKE) -C flow NUM_CORES=$(NUM_CORES)

.PHONY: ci cases model bench bench-taps switch switch-netlist scan xcheck resets check-rtl synth floorplan place cts shift route final \
        eco early check-floorplan check-clocks check-slvt check-gating signoff views check-views clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The bench, coverage and mutants need only the sources, so they run beside
# the layout checks, and their log is printed once both are done. The layout
# checks read the placed database of the flow's own CI target, built without
# metrics reports.
ci: check-rtl switch xcheck
	mkdir -p build/signoff-ci
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci/bench \
	    > build/signoff-ci/bench.log 2>&1 & bench=$$!; \
	$(FLOW) ci_place BUILD=$(abspath build/flow-ci) ORFS_ARGS=SKIP_REPORT_METRICS=1 && \
	$(SIGNOFF) --early build/flow-ci/results/3_place.odb && \
	DPU_ODB=build/flow-ci/results/3_place.odb $(MAKE) check-floorplan; layout=$$?; \
	wait $$bench; bench_status=$$?; \
	cat build/signoff-ci/bench.log; \
	test $$layout -eq 0 -a $$bench_status -eq 0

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

# The upscaling rate runs with the design and the bench built at the other
# accepted tap counts (about 20 minutes of build each)
bench-taps:
	VTAPS=4 tb/run.sh uprate
	VTAPS=5 tb/run.sh uprate

switch:
	tests/switch/run.sh
	tests/switch/run.sh --bad

# Switchover on the routed netlist with SDF at SS and FF; each corner's
# broken variants must be caught
switch-netlist:
	tests/switch/run.sh --netlist=build/flow/results --corner=SS
	tests/switch/run.sh --netlist=build/flow/results --corner=FF
	tests/switch/run.sh --netlist=build/flow/results --corner=SS --bad
	tests/switch/run.sh --netlist=build/flow/results --corner=FF --bad=sdf
	tests/switch/run.sh --netlist=build/flow/results --corner=SS --bad=force --case=resetphase
	tests/switch/run.sh --netlist=build/flow/results --corner=FF --bad=force --case=resetphase
	tests/switch/run.sh --netlist=build/flow/results --corner=SS --bad=noforce --case=stophigh
	tests/switch/run.sh --netlist=build/flow/results --corner=FF --bad=noforce --case=stophigh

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

# The force gates' clock gating checks in high and low at SS and FF, one
# session each. In scan_shift the switch's output is disabled at the scan
# mux, so it clocks no register and the timer infers no gating check there.
# The OR gate of the two branches has no gating check, so the check must
# fail on it.
GATING_LOGS  := $(or $(DPU_BUILD),build/flow)/logs

check-gating:
	@mkdir -p $(GATING_LOGS); status=0; \
	for mode in high low; do \
	    for corner in SS FF; do \
	        echo "$$mode $$corner"; \
	    done; \
	done | xargs -P 3 -n 2 sh -c 'DPU_MODE=$$0 DPU_CORNER=$$1 \
	    openroad -exit -no_init -threads 2 scripts/gating_check.tcl \
	    > $(GATING_LOGS)/gating_$$0_$$1.log 2>&1'; \
	for mode in high low; do \
	    for corner in SS FF; do \
	        grep -E "^(pass|FAIL|GATING)" $(GATING_LOGS)/gating_$${mode}_$$corner.log; \
	        grep -q "^GATING PASS" $(GATING_LOGS)/gating_$${mode}_$$corner.log || status=1; \
	    done; \
	done; \
	DPU_MODE=high DPU_CORNER=SS DPU_GATES=u_clk_pipe/u_switch/u_or \
	    openroad -exit -no_init -threads 2 scripts/gating_check.tcl > $(GATING_LOGS)/gating_bad.log 2>&1; \
	grep -q "^GATING FAIL" $(GATING_LOGS)/gating_bad.log && echo "gating check: the OR gate, which has none, caught" || \
	    { echo "gating check: the OR gate not caught"; status=1; }; \
	exit $$status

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
	for check in switch switch-netlist xcheck resets scan check-floorplan check-clocks check-slvt check-gating; do \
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

clean:
	rm -rf build/flow build/flow-ci build/signoff build/tb build/eco
