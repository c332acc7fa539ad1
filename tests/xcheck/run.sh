#!/bin/sh
# ============================================================================
# run.sh
# Build and run the four-state output check
# ============================================================================

# With --bad the check runs on a top whose PSLVERR flop has no reset, and
# the script passes only if the check catches it.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/xcheck"
mode=good

for argument in "$@"; do
    case "$argument" in
        --bad) mode=bad ;;
        *)     echo "usage: $0 [--bad]" >&2; exit 2 ;;
    esac
done

sources=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
defines=""
extra=""
if [ "$mode" = bad ]; then
    defines="-DXCHECK_BAD"
    extra="$root/tests/xcheck/bad_dpu.v"
fi

mkdir -p "$build"
cd "$root"

iverilog -g2012 $defines -o "$build/xcheck_$mode.vvp" -s xcheck_tb \
    "$root/tests/xcheck/xcheck_tb.v" $extra $sources \
    rtl/models/*.v tb/cells/kit_cells.v || exit 1

vvp -n "$build/xcheck_$mode.vvp" | tee "$build/xcheck_$mode.log"

if [ "$mode" = bad ]; then
    if grep -q "^XCHECK FAIL" "$build/xcheck_$mode.log"; then
        echo "unreset output flop caught"
        exit 0
    fi
    echo "unreset output flop not caught"
    exit 1
fi

grep -q "^XCHECK PASS" "$build/xcheck_$mode.log"
