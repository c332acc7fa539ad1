# ============================================================================
# timing_report.tcl
# Slow-corner slack by unit and threshold share
# ============================================================================

source /opt/signoff/sdc.tcl

set odb_file  [expr {[info exists ::env(DPU_ODB)] ? $::env(DPU_ODB) : "build/flow/results/3_place.odb"}]
set mode      [expr {[info exists ::env(DPU_MODE)] ? $::env(DPU_MODE) : "high"}]
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set slvt_limit [expr {[info exists ::env(DPU_SLVT_LIMIT)] ? $::env(DPU_SLVT_LIMIT) : 0.25}]
set margin     [expr {[info exists ::env(DPU_MARGIN)] ? $::env(DPU_MARGIN) : 0.0}]

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------

foreach flavor {L R SL} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${flavor}VT_SS_nldm_2*.lib*] {
        read_liberty $lib
    }
}
foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeram_32x46} {
    read_liberty $lib_dir/$macro.lib
}
read_db $odb_file
read_sdc constraints/$mode.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

puts [format "%s mode, slow corner: WNS %.1f ps, TNS %.1f ps" $mode \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    return [lindex [split $name /] 0]
}

# Worst path of each pair of units, worst first.
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $margin] {
    set start [unit_of [get_property $path startpoint]]
    set end   [unit_of [get_property $path endpoint]]
    set slack [get_property $path slack]
    set key "$start -> $end"
    if {![dict exists $worst $key]} {
        dict set worst $key [list $slack 1 [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    } else {
        dict set worst $key [lreplace [dict get $worst $key] 1 1 \
            [expr {[lindex [dict get $worst $key] 1] + 1}]]
    }
}
set rows {}
dict for {key value} $worst {
    lappend rows [list $key {*}$value]
}
puts "endpoints under $margin ps of slack by unit pair (of the worst 400):"
foreach row [lsort -real -index 1 $rows] {
    lassign $row key slack count start end
    puts [format "  %-28s %4d  worst %7.1f ps  %s -> %s" $key $count $slack $start $end]
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}

# ----------------------------------------------------------------------------
# Threshold share
# ----------------------------------------------------------------------------

set counts {L 0 R 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor] &&
        ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        dict incr counts $flavor
        incr total
    }
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.0f%%)" $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100 * $share}] [expr {100 * $slvt_limit}]]

if {$share > $slvt_limit} {
    puts "FAIL  SLVT share over its limit"
    exit 1
}
