# ============================================================================
# Makefile
# Build, check and sign-off entry points
# ============================================================================

SHELL        := /bin/bash
NUM_CORES    ?= 8
SIGNOFF      := signoff run signoff/dpu.toml
FLOW         := $(MAKE) -C flow NUM_CORES=$(NUM_CORES)

.PHONY: ci cases model bench switch scan xcheck check-rtl synth floorplan place cts route final \
        early check-floorplan signoff views clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: check-rtl switch xcheck
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci/bench
	$(FLOW) place
	$(SIGNOFF) --early build/flow/results/3_place.odb
	$(MAKE) check-floorplan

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

scan:
	tests/scan/run.sh
	tests/scan/run.sh --bad

xcheck:
	tests/xcheck/run.sh
	tests/xcheck/run.sh --bad

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth floorplan place cts route final:
	$(FLOW) $@

early:
	$(SIGNOFF) --early build/flow/results/3_place.odb

check-floorplan:
	openroad -exit -no_init scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Sign-off and hand-off views
# ----------------------------------------------------------------------------

signoff: final switch xcheck scan
	$(SIGNOFF)

clean:
	rm -rf build/flow build/signoff build/tb
