#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build the testbench and run named tests
# ============================================================================

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
# VTAPS=4 or 5 builds the design and the bench at that tap count
VTAPS=${VTAPS:-3}
if [ "$VTAPS" = 3 ]; then
    BUILD=${BUILD:-$ROOT/build/tb}
else
    BUILD=${BUILD:-$ROOT/build/tb-vtaps$VTAPS}
fi
TESTS=(workload upscale downscale low clkswitch resets sweep apb axi hist stripes random)
PERIOD_NS=1.0

if [ $# -eq 0 ] || [ "$1" = "all" ]; then
    set -- "${TESTS[@]}"
fi

cd "$ROOT"
mkdir -p "$BUILD"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

SOURCES=(rtl/*.v rtl/models/*.v tb/cells/*.v tb/axi_memory.sv tb/dpu_tb.sv)

# At another tap count the design is built from a copy of its top whose
# parameter default is that count, and the bench's parameter is set to match
if [ "$VTAPS" != 3 ]; then
    sed "s/^    parameter VTAPS = 3$/    parameter VTAPS = $VTAPS/" rtl/dpu.v > "$BUILD/dpu.v"
    grep -q "^    parameter VTAPS = $VTAPS\$" "$BUILD/dpu.v" || { echo "VTAPS $VTAPS not set in the top's copy"; exit 1; }
    SOURCES=("$BUILD/dpu.v" $(ls rtl/*.v | grep -v '^rtl/dpu\.v$') rtl/models/*.v tb/cells/*.v tb/axi_memory.sv tb/dpu_tb.sv)
fi
if [ -n "${DPU_STUB:-}" ]; then
    SOURCES=(tb/cells/*.v "$DPU_STUB" tb/axi_memory.sv tb/dpu_tb.sv)
fi

verilator --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module dpu_tb -GVTAPS="$VTAPS" --Mdir "$BUILD/obj" -o dpu_tb \
    --output-split 30000 -CFLAGS -O1 \
    "${SOURCES[@]}" > "$BUILD/build.log" 2>&1 || { tail -40 "$BUILD/build.log"; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

status=0
for name in "$@"; do
    log="$BUILD/run.$name.log"
    start=$(date +%s.%N)
    "$BUILD/obj/dpu_tb" +verilator+seed+1 "+test=$name" "+period_ns=$PERIOD_NS" > "$log" 2>&1 || true
    end=$(date +%s.%N)
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
    figures=$(grep -E "^FIGURE" "$log" | tr '\n' ' ' || true)
    printf "%-10s %6.1f s  %s %s\n" "$name" "$(echo "$end - $start" | bc)" "${verdict:-no verdict}" "$figures"
    if [ "$(grep -vE '^(FIGURE |- |$)' "$log" | tail -1)" != "BENCH PASS" ]; then
        status=1
    fi
done
exit $status
