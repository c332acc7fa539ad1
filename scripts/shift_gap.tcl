# ============================================================================
# shift_gap.tcl
# Shift-mode hold slack of every endpoint, on the placement estimate or on
# a routed extraction, for the shift stage's margins
# ============================================================================
#
#   DPU_DB=... DPU_VIEW=estimate DPU_OUT=est.txt openroad -exit -no_init scripts/shift_gap.tcl
#   DPU_DB=... DPU_VIEW=routed DPU_SPEF=... DPU_OUT=route.txt openroad -exit -no_init scripts/shift_gap.tcl
#   python3 scripts/shift_gap.py est.txt route.txt
#
# The estimate view reads the constraints on the tree without wires and
# then the placement estimate, as flow/shift.tcl does; the routed view reads
# the SPEF first and the constraints after it. Both read the slow and fast
# corners with the run-time SEQ copies of flow/liberty_icg.tcl. Each line of
# DPU_OUT: corner, endpoint, hold slack in ps, startpoint.

set project [file dirname [file dirname [file normalize [info script]]]]
foreach name {DPU_DB DPU_VIEW DPU_OUT} {
    if {![info exists ::env($name)]} {
        error "shift_gap.tcl: $name is not set"
    }
}
set platform $::env(FLOW_HOME)/platforms/asap7
proc kit_libs {corner} {
    set files {}
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach vt {RVT LVT SLVT} {
            set found [lsort [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2\[12\]*.lib*]]
            if {[llength $found] != 1} {
                error "shift_gap.tcl: $group $vt $corner: [llength $found] libraries"
            }
            lappend files {*}$found
        }
    }
    foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeram_32x46} {
        lappend files $::platform/lib/NLDM/$macro.lib
    }
    return $files
}
set ::env(OBJECTS_DIR) [file join $project build shift_gap $::env(DPU_VIEW)]
set ::env(SLOW_LIB_FILES) [join [kit_libs SS] " "]
set ::env(FAST_LIB_FILES) [join [kit_libs FF] " "]
source $project/flow/liberty_icg.tcl

suppress_message STA 1212
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(DPU_DB)
set ::clock_tree_built 1
switch $::env(DPU_VIEW) {
    estimate {
        read_sdc $project/constraints/scan_shift.sdc
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    routed {
        set divider [lindex [exec grep -m1 DIVIDER $::env(DPU_SPEF)] 1]
        sta::set_path_divider $divider
        read_spef $::env(DPU_SPEF)
        sta::set_path_divider /
        read_sdc $project/constraints/scan_shift.sdc
    }
    default {
        error "shift_gap.tcl: DPU_VIEW is estimate or routed"
    }
}
set_propagated_clock [all_clocks]
set out [open $::env(DPU_OUT) w]
set count 0
foreach corner {slow fast} {
    foreach path [find_timing_paths -corner $corner -path_delay min \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        puts $out [format "%s %s %.3f %s" $corner [get_full_name [get_property $path endpoint]] \
                       [get_property $path slack] [get_full_name [get_property $path startpoint]]]
        incr count
    }
}
close $out
if {$count == 0} {
    error "shift_gap.tcl: no hold path"
}
puts "shift_gap.tcl: $count endpoints written to $::env(DPU_OUT)"
