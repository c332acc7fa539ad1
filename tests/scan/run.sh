#!/bin/sh
# ============================================================================
# run.sh
# Scan shift flush of the placed or routed netlist
# ============================================================================

# With --bad one chain of a copy of the netlist has two SI pins exchanged,
# and the script passes only if the flush catches that chain alone.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/scan"
here="$root/tests/scan"
platform="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
mode=good
bad_chain=7
database=""

for argument in "$@"; do
    case "$argument" in
        --bad) mode=bad ;;
        -*)    echo "usage: $0 [--bad] [ODB]" >&2; exit 2 ;;
        *)     database=$argument ;;
    esac
done

if [ -z "$database" ]; then
    database="$root/build/flow/results/6_final.odb"
    [ -f "$database" ] || database="$root/build/flow/results/3_place.odb"
fi
if [ ! -f "$database" ]; then
    echo "SCAN FAIL no database $database"
    exit 1
fi
database=$(cd "$(dirname "$database")" && pwd)/$(basename "$database")
report="$(dirname "$(dirname "$database")")/reports/scan_chains.txt"

mkdir -p "$build"
echo "database $database"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

netlist="$build/netlist.v"
SCAN_DATABASE="$database" SCAN_NETLIST="$netlist" \
    openroad -no_init -exit "$here/write_netlist.tcl" >"$build/write_netlist.log" 2>&1 || {
    tail -20 "$build/write_netlist.log"
    echo "SCAN FAIL netlist not written"
    exit 1
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

libraries=""
for group in AO OA INVBUF SIMPLE; do
    for threshold in LVT RVT SLVT; do
        library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${threshold}_TT_nldm_*.lib.gz | head -1)
        libraries="$libraries read_liberty $library;"
    done
done
yosys -q -p "$libraries write_verilog -noattr $build/liberty_cells.v" >"$build/liberty.log" 2>&1 || {
    tail -20 "$build/liberty.log"
    echo "SCAN FAIL Liberty models not built"
    exit 1
}

# Sequential cells for each threshold
{
    cat "$here/scan_cells.v"
    sed 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' "$here/scan_cells.v"
    sed 's/_ASAP7_75t_L\b/_ASAP7_75t_SL/g' "$here/scan_cells.v"
} >"$build/sequential_cells.v"

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

break_arguments=""
if [ "$mode" = bad ]; then
    break_arguments="--break-chain $bad_chain --broken $build/netlist_bad.v"
fi
python3 "$here/trace_chains.py" "$netlist" --report "$report" \
    --expected "$build/expected.hex" $break_arguments | tee "$build/trace.log"
[ "$mode" = bad ] && netlist="$build/netlist_bad.v"

trace_status=0
grep -q "^TRACE PASS" "$build/trace.log" || trace_status=1

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2005 -o "$build/scan_$mode.vvp" -s scan_tb \
    "$here/scan_tb.v" "$netlist" "$build/liberty_cells.v" "$build/sequential_cells.v" \
    "$root"/rtl/models/*.v || {
    echo "SCAN FAIL netlist does not compile"
    exit 1
}

vvp -n "$build/scan_$mode.vvp" "+expected=$build/expected.hex" | tee "$build/scan_$mode.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ "$mode" = bad ]; then
    caught=$(grep -c "^chain *$bad_chain .* FAIL" "$build/scan_$mode.log")
    others=$(grep "^chain " "$build/scan_$mode.log" | grep -v "^chain *$bad_chain " | grep -c "FAIL")
    if [ "$trace_status" -eq 0 ] && [ "$caught" -eq 1 ] && [ "$others" -eq 0 ]; then
        echo "broken chain $bad_chain caught"
        exit 0
    fi
    echo "broken chain $bad_chain not caught alone"
    exit 1
fi

[ "$trace_status" -eq 0 ] && grep -q "^SCAN PASS" "$build/scan_$mode.log"
