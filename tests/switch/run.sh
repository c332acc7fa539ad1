#!/bin/sh
# ============================================================================
# run.sh
# Build and run the switchover simulation
# ============================================================================

# With --bad the same bench runs on an unsynchronized mux, and the script
# passes only if the checks catch it.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/switch"
mode=good
seed=1

for argument in "$@"; do
    case "$argument" in
        --bad)    mode=bad ;;
        --seed=*) seed=${argument#--seed=} ;;
        *)        echo "usage: $0 [--bad] [--seed=N]" >&2; exit 2 ;;
    esac
done

if [ "$mode" = bad ]; then
    switch_source="$root/tests/switch/naive_switch.v"
else
    switch_source="$root/rtl/clock_switch.v"
fi

mkdir -p "$build"

iverilog -g2012 -o "$build/switch_$mode.vvp" -s switch_tb \
    "$root/tests/switch/switch_tb.v" \
    "$root/rtl/clock_pipe.v" \
    "$switch_source" \
    "$root/rtl/clock_mux2.v" \
    "$root/rtl/clock_gate.v" \
    "$root/rtl/reset_sync.v" \
    "$root/tb/cells/kit_cells.v" || exit 1

vvp -n "$build/switch_$mode.vvp" "+seed=$seed" | tee "$build/switch_$mode.log"

if [ "$mode" = bad ]; then
    if grep -q "^SWITCH FAIL" "$build/switch_$mode.log"; then
        echo "naive mux caught"
        exit 0
    fi
    echo "naive mux not caught"
    exit 1
fi

grep -q "^SWITCH PASS" "$build/switch_$mode.log"
