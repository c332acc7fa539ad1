# ============================================================================
# shift_setup.tcl
# High-mode setup after the shift repair: cell swaps only
# ============================================================================
#
# Run inside the flow's environment after shift.tcl (make -C flow shift).
# Reads the shift stage's database (4_2_shift.odb) with the high-mode
# constraints on the placement estimate, repairs setup below the post-tree
# margin by sizing and Vt swaps only (no new buffers, no removals), and
# writes 4_2_shift_setup.odb, which replaces 4_2_shift.odb. The mode checks
# that follow read high, low and scan_shift on the result.
#
# Why: the shift repair times scan_shift alone, where the functional paths
# have hundreds of ps of setup. On R16 it put two hold buffers on the shared
# end of the paths into a line buffer's address (the short one from
# u_vscale/head_tail_addr, the long one from the hstep decode), and that
# address pin went from +50.0 ps of high-mode setup at SS after the tree to
# -2.0 ps, the only endpoint of the design under 10 ps.

source $::env(SCRIPTS_DIR)/load.tcl
# ICG clock arcs without the scan-enable condition (see liberty_icg.tcl)
source $::env(PROJECT_DIR)/flow/liberty_icg.tcl

set ::clock_tree_built 1
file copy -force $::env(PROJECT_DIR)/constraints/high.sdc $::env(RESULTS_DIR)/4_2_shift_high.sdc
load_design 4_2_shift.odb 4_2_shift_high.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

proc worst {corner delay} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        utl::error FLW 1001 "high: no $delay path at the $corner corner"
    }
    return [get_property $path slack]
}

proc report_slack {label} {
    foreach corner {slow fast} {
        utl::info FLW 1002 [format "shift setup %s, high %s: setup %.1f ps, hold %.1f ps" $label $corner \
            [worst $corner max] [worst $corner min]]
    }
}

report_slack before

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set count_before [llength [$block getInsts]]

# The post-tree repair's margin (post_cts.tcl); with every endpoint above it
# the repair changes nothing
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -skip_size_down -verbose

if {[llength [$block getInsts]] != $count_before} {
    utl::error FLW 1003 "setup repair added or removed cells; only swaps are allowed here"
}
set swaps 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        utl::error FLW 1004 "setup repair renamed or replaced $name"
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters $name]} {
        incr swaps
        utl::info FLW 1005 "swap $name: [dict get $masters $name] -> $master"
    }
}
utl::info FLW 1006 "$swaps swaps for high-mode setup after the shift repair"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack after

orfs_write_db $::env(RESULTS_DIR)/4_2_shift_setup.odb
