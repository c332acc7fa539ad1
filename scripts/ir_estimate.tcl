# ============================================================================
# ir_estimate.tcl
# Static drop estimate for comparing power grids
# ============================================================================
#
# A design aid, not a check: it prints the worst and mean drop of one rail
# and passes or fails nothing. The sign-off's ir check, with the workload's
# power per instance, is the judge. Here the block's power is spread over
# the standard cells by area, the macros get the powers that the
# specification charges them (section "Power grid"), and the rail is fed at
# the bump sites of signoff/dpu.toml's [power] sources.
#
#   DPU_ODB     database to read (placed or routed)
#   DPU_NET     VDD or VSS (default VDD)
#   DPU_REGRID  1: rip the grid up and build it again from flow/pdn.tcl, so
#               that a new grid can be judged on an older database
#   DPU_MW      block power in mW (default 96.6, the first routed run's)
#
#   openroad -no_init -exit scripts/ir_estimate.tcl

set odb    $::env(DPU_ODB)
set rail   [expr {[info exists ::env(DPU_NET)] ? $::env(DPU_NET) : "VDD"}]
set regrid [expr {[info exists ::env(DPU_REGRID)] && $::env(DPU_REGRID)}]
set total  [expr {([info exists ::env(DPU_MW)] ? $::env(DPU_MW) : 96.6) * 1e-3}]

read_db $odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

if {$regrid} {
    pdngen -ripup
    source [file join [file dirname [info script]] .. flow pdn.tcl]
    pdngen
}

# Sheet (ohm/sq) and cut (ohm) resistances of the kit's layers
set ohms {
    M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
    M5 0.463 V5 11.8 M6 0.38  V6 8.2  M7 0.401 V7 8.2  M8 0.401 V8 6.3
    M9 0.401
}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}

# ----------------------------------------------------------------------------
# Feed points from the sign-off configuration
# ----------------------------------------------------------------------------

set config [open [file join [file dirname [info script]] .. signoff dpu.toml]]
set text [read $config]
close $config
if {![regexp "sources\\.$rail = \\\[(.*?)\\n\\\]" $text -> body]} {
    utl::error FLW 960 "no \[power\] sources for $rail in signoff/dpu.toml"
}
set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
if {![llength $points]} {
    utl::error FLW 961 "no M9 feed points read for $rail"
}

set net [$block findNet $rail]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net estimate_source]
}
set pin [odb::dbBPin_create $port]
set m9 [$tech findLayer M9]
set half [expr {round(0.8 * $dbu)}]
foreach {- x y} $points {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] \
        [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Power per instance
# ----------------------------------------------------------------------------

set macro_watts {fakeram7_256x32 1.5e-3 fakeregfile_64x64 1.0e-3 fakeram_32x46 0.5e-3}
set cell_area 0.0
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $macro_watts [$master getName]]} {
        set macro_total [expr {$macro_total + [dict get $macro_watts [$master getName]]}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set per_area [expr {($total - $macro_total) / $cell_area}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $macro_watts [$master getName]]} {
        set watts [dict get $macro_watts [$master getName]]
    } elseif {[$master getType] eq "CORE"} {
        set watts [expr {$per_area * [$master getWidth] * [$master getHeight]}]
    } else {
        continue
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
}

foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"}  { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

set out [expr {[info exists ::env(DPU_OUT)] ? $::env(DPU_OUT) : "."}]
file mkdir $out
analyze_power_grid -net $rail -voltage_file $out/$rail.voltage.csv
utl::info FLW 962 [format "estimate: %s fed at %d points, %.1f mW (%.1f in macros)" \
    $rail [expr {[llength $points] / 3}] [expr {$total * 1e3}] [expr {$macro_total * 1e3}]]
