#!/bin/sh
# ============================================================================
# run.sh
# Build and run the switchover simulation
# ============================================================================

# With --bad the same bench runs on an unsynchronized mux, and the script
# passes only if the checks catch it. With --netlist the bench runs on the
# clock switch cut from a routed netlist, with SDF of one corner. There --bad
# feeds each enable flop from its first select stage (handshake), leaves the
# gate delays out of the SDF (sdf), sets the force flops straight from
# pipe_rst_n (force) or ties the force inputs of the AND2 gates inactive
# (noforce). --case runs one group of cases: phases (switches at every
# phase), recovery (sources that stop low), stophigh (sources that stop high)
# or resetphase (pipe_rst_n at every phase of a running source). All groups
# run by default.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/switch"
mode=good
seed=1
case_group=all
netlist_dir=""
corner=SS

usage() {
    echo "usage: $0 [--bad] [--seed=N] [--case=GROUP]" >&2
    echo "       $0 --netlist[=DIR] [--corner=SS|FF] [--bad[=handshake|sdf|force|noforce]] [--seed=N] [--case=GROUP]" >&2
    echo "       GROUP is phases, recovery, stophigh, resetphase or all" >&2
    exit 2
}

for argument in "$@"; do
    case "$argument" in
        --bad)       mode=bad ;;
        --bad=*)     mode=bad; fault=${argument#--bad=} ;;
        --seed=*)    seed=${argument#--seed=} ;;
        --case=*)    case_group=${argument#--case=} ;;
        --netlist)   netlist_dir="$root/build/flow/results" ;;
        --netlist=*) netlist_dir=${argument#--netlist=} ;;
        --corner=*)  corner=${argument#--corner=} ;;
        *)           usage ;;
    esac
done

case "$seed" in
    ''|*[!0-9]*) usage ;;
esac
case "$case_group" in
    phases|recovery|stophigh|resetphase|all) ;;
    *) usage ;;
esac

# Outputs go under build/ unless DPU_SWITCH_BUILD names another folder
outputs=${DPU_SWITCH_BUILD:-$root/build}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

if [ -z "$netlist_dir" ]; then
    [ -n "${fault:-}" ] && usage
    build="$outputs/switch"

    if [ "$mode" = bad ]; then
        switch_source="$here/naive_switch.v"
    else
        switch_source="$root/rtl/clock_switch.v"
    fi

    mkdir -p "$build"

    iverilog -g2012 -o "$build/switch_$mode.vvp" -s switch_tb \
        "$here/switch_tb.v" \
        "$root/rtl/clock_pipe.v" \
        "$switch_source" \
        "$root/rtl/clock_mux2.v" \
        "$root/rtl/clock_gate.v" \
        "$root/rtl/reset_sync.v" \
        "$root/tb/cells/kit_cells.v" || exit 1

    log="$build/switch_${mode}_$case_group.log"
    vvp -n "$build/switch_$mode.vvp" "+seed=$seed" "+case=$case_group" | tee "$log"

    if [ "$mode" = bad ]; then
        if grep -q "^SWITCH FAIL" "$log"; then
            echo "naive mux caught"
            exit 0
        fi
        echo "naive mux not caught"
        exit 1
    fi

    grep -q "^SWITCH PASS" "$log"
    exit
fi

# ----------------------------------------------------------------------------
# Netlist: inputs
# ----------------------------------------------------------------------------

case "$corner" in
    SS|FF) ;;
    *)     usage ;;
esac
fault=${fault:-handshake}
case "$fault" in
    handshake|sdf|force|noforce) ;;
    *)             usage ;;
esac

netlist_dir=$(cd "$netlist_dir" 2>/dev/null && pwd) || {
    echo "SWITCH FAIL no netlist directory"
    exit 1
}
for file in 6_final.odb 6_final.spef; do
    if [ ! -f "$netlist_dir/$file" ]; then
        echo "SWITCH FAIL no $netlist_dir/$file"
        exit 1
    fi
done

# One folder per flow run: build/flow/results gives build/switch-netlist/flow
run_name=$(basename "$(dirname "$netlist_dir")")
build="$outputs/switch-netlist/$run_name/$corner"
work="$build/$mode"
[ "$mode" = bad ] && work="$build/bad-$fault"
mkdir -p "$work"
echo "netlist $netlist_dir, corner $corner, seed $seed"

# ----------------------------------------------------------------------------
# Netlist and SDF of the whole block
# ----------------------------------------------------------------------------

# The netlist is written from 6_final.odb, the database that the SDF comes
# from, so that the two always match.
netlist="$build/dpu.v"
if [ ! "$netlist" -nt "$netlist_dir/6_final.odb" ]; then
    rm -f "$netlist"
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist_dir/6_final.odb" "$netlist.part" \
        | openroad -no_init >"$build/write_netlist.log" 2>&1
    if [ ! -s "$netlist.part" ] || grep -q "^\[ERROR" "$build/write_netlist.log"; then
        tail -20 "$build/write_netlist.log"
        echo "SWITCH FAIL netlist not written"
        exit 1
    fi
    mv "$netlist.part" "$netlist"
fi

# Written again only when the database, the constraints or the script change
sdf="$build/dpu.sdf"
fresh=1
for input in "$netlist_dir/6_final.odb" "$netlist_dir/6_final.spef" \
             "$root/constraints/high.sdc" "$root/scripts/write_sdf.tcl"; do
    [ "$sdf" -nt "$input" ] || fresh=0
done
if [ "$fresh" -eq 0 ]; then
    rm -f "$sdf"
    (cd "$root" && DPU_RESULTS="$netlist_dir" DPU_CORNER="$corner" DPU_SDF="$sdf" \
        openroad -no_init -exit scripts/write_sdf.tcl) >"$build/write_sdf.log" 2>&1
    if [ ! -s "$sdf" ]; then
        grep -v "STA-1212" "$build/write_sdf.log" | tail -20
        echo "SWITCH FAIL SDF not written"
        exit 1
    fi
fi

# ----------------------------------------------------------------------------
# Cut, models and SDF of the switch
# ----------------------------------------------------------------------------

bad_arguments=""
[ "$mode" = bad ] && bad_arguments="--bad $fault"
python3 "$here/extract_switch.py" --netlist "$netlist" --sdf "$sdf" \
    --corner "$corner" --lib-dir "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM" \
    --sequential-models "$root/tb/cells/timing_cells.v" --out "$work" $bad_arguments \
    | tee "$work/extract.log"
grep -q "^EXTRACT PASS" "$work/extract.log" || {
    echo "SWITCH FAIL netlist cut"
    exit 1
}

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -gspecify -ginterconnect -I "$work" -o "$work/switch.vvp" -s switch_netlist_tb \
    "$here/switch_netlist_tb.v" \
    "$here/node_check.v" \
    "$work/switch_netlist.v" \
    "$work/cells.v" || exit 1

(cd "$work" && vvp -n switch.vvp -sdf-verbose "+seed=$seed" "+case=$case_group") >"$work/sim_$case_group.log" 2>&1
grep -v "^SDF INFO" "$work/sim_$case_group.log" | tee "$work/switch_$case_group.log"

# Every INTERCONNECT entry must reach a port, and nothing may be refused
expected=$(grep -c "(INTERCONNECT " "$work/switch.sdf")
annotated=$(grep -c "Created a vpiInterModPath" "$work/sim_$case_group.log")
refused=$(grep -c "^SDF ERROR\|^SDF WARNING" "$work/sim_$case_group.log")
echo "sdf     $annotated of $expected interconnects annotated, $refused entries refused"
sdf_status=0
if [ "$annotated" -ne "$expected" ] || [ "$refused" -ne 0 ]; then
    echo "SWITCH FAIL SDF annotation incomplete"
    sdf_status=1
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ "$mode" = bad ]; then
    if [ "$sdf_status" -eq 0 ] && grep -q "^SWITCH FAIL" "$work/switch_$case_group.log"; then
        echo "broken netlist ($fault) caught"
        exit 0
    fi
    echo "broken netlist ($fault) not caught"
    exit 1
fi

[ "$sdf_status" -eq 0 ] && grep -q "^SWITCH PASS" "$work/switch_$case_group.log"
