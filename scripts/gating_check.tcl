# ============================================================================
# gating_check.tcl
# Clock gating checks on the force AND gates
# ============================================================================

# Each force releases at a falling edge of its own source while the source's
# gated clock is low. The timer checks that only as a clock gating check on
# the AND gate, which it infers from the gate's function, so the check must
# be seen there: a missing path end fails like a negative slack.

source /opt/signoff/sdc.tcl

set build   [expr {[info exists ::env(DPU_BUILD)] ? $::env(DPU_BUILD) : "build/flow"}]
set mode    [expr {[info exists ::env(DPU_MODE)] ? $::env(DPU_MODE) : "high"}]
set corner  [expr {[info exists ::env(DPU_CORNER)] ? $::env(DPU_CORNER) : "SS"}]
set gates   [expr {[info exists ::env(DPU_GATES)] ? $::env(DPU_GATES) : "u_clk_pipe/u_switch/u_force_a u_clk_pipe/u_switch/u_force_b"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# One corner a session, so that no clock latency mixes corners
foreach flavor {L R SL} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${flavor}VT_${corner}_nldm_2*.lib*] {
        read_liberty $lib
    }
}
foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeram_32x46} {
    read_liberty $lib_dir/$macro.lib
}

read_db $build/results/6_final.odb
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build/results/6_final.spef

# ----------------------------------------------------------------------------
# Gating path ends
# ----------------------------------------------------------------------------

set report_dir [file join [pwd] $build/reports]
file mkdir $report_dir
set failures 0
foreach gate $gates {
    set enable [get_pins -quiet $gate/B]
    if {[llength $enable] != 1} {
        puts "FAIL  $mode $corner $gate: no enable pin B"
        incr failures
        continue
    }
    foreach {delay check} {max setup min hold} {
        set paths [find_timing_paths -to $enable -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            puts "FAIL  $mode $corner $gate/B: no clock gating $check path end"
            incr failures
            continue
        }
        set path [lindex $paths 0]
        set slack [expr {[get_property $path slack] * 1.0}]
        set start [get_full_name [get_property $path startpoint]]

        # The report runs a new search, which frees the path ends above
        set report_file $report_dir/gating_${mode}_${corner}_[file tail $gate]_$check.rpt
        sta::redirect_file_begin $report_file
        report_checks -to $enable -path_delay $delay
        sta::redirect_file_end
        set channel [open $report_file]
        set report [read $channel]
        close $channel
        if {![regexp "clock gating $check time" $report]} {
            puts "FAIL  $mode $corner $gate/B: the path end is not a clock gating $check check"
            incr failures
            continue
        }
        set line [format "%-6s %-10s %-2s %-30s %-5s slack %8.1f ps from %s" \
            [expr {$slack < 0 ? "FAIL" : "pass"}] $mode $corner $gate/B $check $slack $start]
        puts $line
        if {$slack < 0} {
            incr failures
        }
    }
}

report_checks -to [get_pins [lmap gate $gates {string cat $gate /B}]] -path_delay min_max \
    -format full_clock_expanded -digits 1

if {$failures} {
    puts "GATING FAIL $failures in $mode at $corner"
    exit 1
}
puts "GATING PASS $mode $corner"
