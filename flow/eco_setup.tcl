# ============================================================================
# eco_setup.tcl
# Functional setup left on the routed database: cell swaps for the eco stage
# ============================================================================
#
# Run inside the flow's environment, before eco.tcl (make -C flow eco).
# Reads the final stage's database (6_pre_eco.odb) with the high-mode
# constraints and the final extraction, repairs setup by sizing and Vt
# swaps only (no new buffers, no moves of other cells), and writes the
# swaps to results/eco_setup_swaps.txt, one "instance master" a line. The
# database is not written: eco.tcl applies the swaps in its own session,
# which reads the scan_shift constraints, so that its legalization and
# routing treat them like its own edits.
#
# Why: R10's final report read one pipe_clk path at -0.70 ps at SS in high
# (u_hscale/advance[1] to u_hscale/tap_pixel[108]); the repairs before
# routing had left it at +0.2 ps on the global-route estimate.

source $::env(SCRIPTS_DIR)/load.tcl
# ICG clock arcs without the scan-enable condition (see liberty_icg.tcl)
source $::env(PROJECT_DIR)/flow/liberty_icg.tcl

set ::clock_tree_built 1
file copy -force $::env(PROJECT_DIR)/constraints/high.sdc $::env(RESULTS_DIR)/eco_high.sdc
load_design 6_pre_eco.odb eco_high.sdc
read_spef $::env(RESULTS_DIR)/6_pre_eco.spef
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

proc worst {corner delay} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        utl::error FLW 965 "high: no $delay path at the $corner corner"
    }
    return [get_property $path slack]
}

proc report_slack {label} {
    foreach corner {slow fast} {
        utl::info FLW 966 [format "eco %s high %s: setup %.1f ps, hold %.1f ps" $label $corner \
            [worst $corner max] [worst $corner min]]
    }
}

report_slack before

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set count_before [llength [$block getInsts]]

# A swap marks the cell's nets for the global router, which must be started
# for it (without this, repair_timing crashed in the router's callback).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# The margin covers the difference between this extraction and the
# sign-off's: on R9's database before the eco stage this session read setup
# +14.1 ps at SS and hold -1.0 ps at FF, the sign-off +14.1 ps and -1.2 ps.
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -skip_size_down -verbose

if {[llength [$block getInsts]] != $count_before} {
    utl::error FLW 967 "setup repair added or removed cells; only swaps are allowed here"
}

set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        utl::error FLW 968 "setup repair renamed or replaced $name"
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters $name]} {
        lappend swaps [list $name $master]
        utl::info FLW 969 "swap $name: [dict get $masters $name] -> $master"
    }
}

report_slack after

set file [open $::env(RESULTS_DIR)/eco_setup_swaps.txt w]
foreach swap $swaps {
    puts $file $swap
}
close $file
utl::info FLW 977 "[llength $swaps] swaps for the eco stage"
