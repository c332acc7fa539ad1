# ============================================================================
# clock_report.tcl
# Clock insertion and skew at every sink
# ============================================================================

source /opt/signoff/sdc.tcl

set build     [expr {[info exists ::env(DPU_BUILD)] ? $::env(DPU_BUILD) : "build/flow"}]
set mode      [expr {[info exists ::env(DPU_MODE)] ? $::env(DPU_MODE) : "high"}]
set routed    $build/results/6_final.odb
set extracted $build/results/6_final.spef
set global    $build/results/5_1_grt.odb
set built     $build/results/4_cts.odb
set trial     $build/clock_trial.odb
set placed    $build/results/3_place.odb
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set insertion_limit 350.0
set skew_limit      80.0

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach flavor {L R SL} {
        foreach lib [glob $lib_dir/asap7sc7p5t_*_${flavor}VT_${tag}_nldm_2*.lib*] {
            read_liberty -corner $corner $lib
        }
    }
    foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeram_32x46} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# The routed database with its extraction when there is one, else the global
# route's or the tree stage's with estimates
set measured [expr {[file exists $routed] ? $routed : [file exists $global] ? $global :
                    [file exists $built] ? $built : [file exists $trial] ? $trial : $placed}]
read_db $measured

# Clock wires are estimated on M5, whose resistance the platform's default
# overstates by a factor of three.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

if {$measured eq $placed} {
    # A trial tree on the placed design, from the high mode's clocks
    read_sdc constraints/high.sdc
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
    clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
        -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} \
        -root_buf BUFx12f_ASAP7_75t_SL
    detailed_placement
    write_db $trial
    if {$mode ne "high"} {
        utl::error FLW 910 "the trial tree was just built; run again for $mode"
    }
} else {
    read_sdc constraints/$mode.sdc
}

set_propagated_clock [all_clocks]
if {$measured eq $routed} {
    read_spef $extracted
} elseif {$measured eq $global} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
utl::info FLW 911 "measured on $measured"

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------

set latencies [::clock_arrival::latencies {}]
set failures 0

foreach {clock label} {pipe_clk pipe_clk fclk fclk} {
    if {![dict exists $latencies $clock]} {
        puts "FAIL  $label: no sinks on $clock"
        incr failures
        continue
    }
    set pins [dict get $latencies $clock]
    foreach corner {slow fast} {
        set times {}
        set macro_times {}
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} continue
            # The switch's own flops sit ahead of pipe_clk
            if {[string match u_clk_pipe/u_switch/* [get_full_name [$pin instance]]]} continue
            set time [expr {[dict get $corners $corner] * 1e12}]
            lappend times $time
            if {[string match fake* [[[$pin instance] cell] name]]} {
                lappend macro_times $time
            }
        }
        set insertion [tcl::mathfunc::max {*}$times]
        set skew [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
        set macro_note ""
        if {[llength $macro_times]} {
            set macro_note [format ", macros %.0f to %.0f ps" \
                [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
        }
        set line [format "%-8s %-9s %-5s %5d sinks  insertion %5.0f ps  skew %4.0f ps%s" \
            $label $mode $corner [llength $times] $insertion $skew $macro_note]
        if {$insertion > $insertion_limit || $skew > $skew_limit} {
            puts "FAIL  $line"
            incr failures
        } else {
            puts "ok    $line"
        }
    }
}

if {$failures} {
    puts "clock_report: $failures over the limits ($insertion_limit ps insertion, $skew_limit ps skew)"
    exit 1
}
