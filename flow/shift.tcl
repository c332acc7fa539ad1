# ============================================================================
# shift.tcl
# Shift-mode hold and removal repair after the tree
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
# ICG clock arcs without the scan-enable condition (see liberty_icg.tcl)
source $::env(PROJECT_DIR)/flow/liberty_icg.tcl

# In shift scan_clk enters all three trees, so the paths between them, from
# the scan inputs and into the reset synchronizers get hold and removal
# checks that the functional constraints never show. They are repaired here
# on the built tree, against the scan_shift constraints alone, so that the
# post-route ECO sees only what extraction adds.

# The port budgets count from the register nearest the clock's mean
# arrival, which is chosen as the constraints are read; a second reading
# after the parasitics crashes OpenSTA on the port loads, so the register is
# chosen on the tree without wires and timed with them.
set ::clock_tree_built 1
file copy -force $::env(PROJECT_DIR)/constraints/scan_shift.sdc $::env(RESULTS_DIR)/4_2_shift.sdc
load_design 4_1_cts.odb 4_2_shift.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc worst {corner delay} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        utl::error FLW 960 "no $delay path at the $corner corner"
    }
    return [get_property $path slack]
}

proc report_slack {label} {
    foreach corner {slow fast} {
        utl::info FLW 961 [format "shift %s %s: setup %.1f ps, hold %.1f ps" $label $corner \
            [worst $corner max] [worst $corner min]]
    }
}

::dpu_lib::check_scan_endpoints slow
report_slack before
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Margins from R10, whose tree and chains this stage's inputs share: the
# hold slack of each of the 9,145 scan inputs on the placement estimate
# (this stage) against the routed extraction (sign-off's parasitics), both
# with these libraries. Paths between registers lost at most 19 ps to
# routing (0.1% of them more than 15.6 ps at SS, 13.2 ps at FF); paths
# from a scan_in port to the first flop of a chain, whose wires are long,
# lost up to 47.9 ps. Functional D inputs between the trees (the FIFO
# pointer synchronizers) lost at most 7 ps. A 35 ps margin for all gave
# 14,212 buffers on R11's first trials, most of them on chain links that
# the routed view would have passed.
set margin      20
set port_margin 55
repair_timing -hold -hold_margin $margin -verbose

# The resizer stops short on some paths (R11's first trial: two first flops
# of a chain left at -5.3 ps at the fast corner, RSZ-0064, with two hold
# buffers each and no dont_touch on the path), and it knows one margin only.
# A scan input is read only in shift, so delay in front of it costs no
# functional path: each scan input under its margin at either corner (the
# port margin where the path starts at a port) gets one more buffer in
# front of it, round by round.
proc short_scan_inputs {margin port_margin} {
    set pins {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -corner $corner -path_delay min \
                          -slack_max [expr {$port_margin - 0.001}] \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[get_property $pin lib_pin_name] ne "SI"} continue
            set start [get_property $path startpoint]
            set limit [expr {[get_property $start is_port] ? $port_margin : $margin}]
            if {[get_property $path slack] < $limit} {
                dict set pins [get_full_name $pin] [get_property $path slack]
            }
        }
    }
    return $pins
}
set added 0
for {set round 1} {$round <= 10} {incr round} {
    estimate_parasitics -placement
    set short [short_scan_inputs $margin $port_margin]
    if {![dict size $short]} {
        break
    }
    dict for {name slack} $short {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
            -buffer_name shift_hold_${round}_$added
        incr added
    }
    utl::info FLW 985 [format "round %d: %d scan inputs under their margin, one buffer each" \
        $round [dict size $short]]
}
estimate_parasitics -placement
if {[dict size [short_scan_inputs 0 0]]} {
    utl::error FLW 986 "scan inputs still miss hold after $added buffers in front of them"
}
utl::info FLW 987 "$added buffers put in front of scan inputs after the resizer"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_slack after
foreach corner {slow fast} {
    if {[worst $corner min] < 0} {
        utl::error FLW 988 "shift hold is negative at the $corner corner after the repair"
    }
}

orfs_write_db $::env(RESULTS_DIR)/4_2_shift.odb
