# ============================================================================
# mode_check.tcl
# Functional setup and hold after the shift repair
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
# ICG clock arcs without the scan-enable condition (see liberty_icg.tcl)
source $::env(PROJECT_DIR)/flow/liberty_icg.tcl

# The shift repair may only add delay where the functional modes can afford
# it. This session reads one mode's constraints (high, low, or scan_shift
# after shift_setup.tcl's swaps) on the repaired database and fails when
# setup or hold is negative at either corner on the placement estimate.
set mode $::env(DPU_MODE)
set ::clock_tree_built 1
file copy -force $::env(PROJECT_DIR)/constraints/$mode.sdc $::env(RESULTS_DIR)/4_2_check_$mode.sdc
load_design 4_2_shift.odb 4_2_check_$mode.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_propagated_clock [all_clocks]

set failed 0
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1] 0]
        if {$path eq ""} {
            utl::error FLW 962 "$mode: no $delay path at the $corner corner"
        }
        set slack [get_property $path slack]
        utl::info FLW 963 [format "after shift repair, %s %s %s: %.1f ps, %s" $mode $corner $check \
            $slack [get_full_name [get_property $path endpoint]]]
        if {$slack < 0} {
            set failed 1
        }
    }
}
if {$failed} {
    utl::error FLW 964 "$mode: negative slack after the shift repair"
}
