# ============================================================================
# eco.tcl
# Shift-mode hold and late slew on the routed database
# ============================================================================
#
# Run inside the flow's environment (make -C flow eco). Reads the final
# stage's database (6_pre_eco.odb) with the scan_shift constraints and the final extraction at the slow and
# fast corners, and writes 6_1_fill.odb, from which the flow's report and
# GDS steps write 6_final.* again.
#
# Why: the flow repairs hold against the functional constraints only. In
# shift, scan_clk enters all three trees, so the paths from scan_in to the
# first flops, the paths between the trees and pipe_hold into the pipe reset
# synchronizer get hold and removal checks that no earlier step saw (first
# routed database: -89 ps at SS, -59 ps at FF). The repair adds delay cells
# at the failing loads only; a shift path's SI input is unused in function,
# and the other loads it fixes are crossings that the functional constraints
# bound by set_max_delay.

source $::env(SCRIPTS_DIR)/load.tcl
# ICG clock arcs without the scan-enable condition (see liberty_icg.tcl)
source $::env(PROJECT_DIR)/flow/liberty_icg.tcl

file copy -force $::env(PROJECT_DIR)/constraints/scan_shift.sdc $::env(RESULTS_DIR)/eco_scan_shift.sdc
load_design 6_pre_eco.odb eco_scan_shift.sdc
read_spef $::env(RESULTS_DIR)/6_pre_eco.spef

# The port budgets count from the registers' mean clock arrival on the built
# tree, so the constraints are read again once the parasitics are in. The
# DFT ports' delays are removed first: OpenSTA crashes when a second reading
# sets them over the first.
set ::clock_tree_built 1
set dft_inputs [get_ports {scan_in* scan_en scan_mode}]
unset_input_delay -clock [get_clocks scan_clk] $dft_inputs
unset_output_delay -clock [get_clocks scan_clk] [get_ports scan_out*]
read_sdc $::env(RESULTS_DIR)/eco_scan_shift.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set_dont_use $::env(DONT_USE_CELLS)

proc worst {corner delay} {
    set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        return "none"
    }
    return [format "%.1f" [get_property $path slack]]
}

proc report_slack {label} {
    foreach corner {slow fast} {
        utl::info FLW 950 [format "eco %s scan_shift %s: setup %s ps, hold %s ps" $label $corner \
            [worst $corner max] [worst $corner min]]
    }
}

::dpu_lib::check_scan_endpoints slow
report_slack before

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Cells that the edits do not touch keep their places; only new and resized
# cells move in legalization.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# A Vt swap keeps the cell's layout on every routing layer (the L, R and SL
# views of a cell differ only in the implant layer), so it keeps the wires:
# the footprint names the cell without its Vt.
proc footprint {inst} {
    set master [$inst getMaster]
    set cell [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}]
    return [list $cell [$master getWidth] [$master getHeight] {*}[$inst getLocation] [$inst getOrient]]
}
set instances_before [llength [$block getInsts]]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [footprint $inst]
}
set nets_before {}
set wired_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend wired_before [$net getName]
    }
}

# A net over the slew limit first gets its driver's SLVT twin,
# which keeps the cell's outline and wires. Buffers that repair_design adds
# route nets again, and in the first layout with the head lane two rerouted
# high-fanout nets of u_rd kept an M3 short in the channel between two source
# FIFO macros however often they were routed again. The swaps come before
# the incremental global route, which would take their nets' wires.
set slew_limit 320.0

proc worst_slew {iterm} {
    set pin [get_pins -quiet [$iterm getName]]
    set worst 0.0
    if {$pin eq ""} {
        return $worst
    }
    foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

set slew_swaps 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            break
        }
    }
    if {$driver eq "" || [worst_slew $driver] <= 0.7 * $slew_limit} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set worst [expr {max($worst, [worst_slew $iterm])}]
        }
    }
    set driver [$driver getInst]
    if {$worst <= 0.95 * $slew_limit} continue
    set master_name [[$driver getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} twin_name]} continue
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL"} continue
    $driver swapMaster $twin
    incr slew_swaps
    utl::info FLW 903 [format "slew %.1f ps on %s: %s -> %s" $worst [$net getName] $master_name $twin_name]
}
utl::info FLW 904 "$slew_swaps drivers swapped to SLVT for slew"


set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Slew and load left over after extraction. The margins of the placement
# stages (15% and 10%) cover the estimate's error; this session reads the
# routed extraction, whose SPEF has the sign-off's nets and values (R10:
# 105,261 nets, one extractor and rule file), so 5% is kept. R11's first
# eco trial repaired at 15%: two buffers for one u_blend net at 272.4 ps
# (limit 320 ps), and the detailed route of those 16 nets left 249 markers
# after its first iteration (metal spacing on M1 and M2, as on R7 and R10),
# so the trial was stopped.
repair_design -slew_margin 5 -cap_margin 5

# Hold and removal in shift, at both corners, where this session's view is
# negative. R9 and R10 repaired to a 25 ps margin, and on R10 the 22 hold
# buffers that the margin asked for (this view's worst was +10.7 ps at FF)
# left 182 router markers after the DRT-1231 retry (clock nets against the
# rails on M1 and M2, as on R7), so the stage failed. The margin is 0 until
# the route of new cells is reliable; the sign-off's view of these paths
# differs from this one (R10 before this stage: scan_in hold -42.9 ps at SS,
# FIFO pointer synchronizers -19.4 ps at FF), and those misses stand open.
repair_timing -hold -hold_margin 0 -verbose

detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Nets that are new, whose pins changed, or that reach a cell that was
# added, resized or moved, are routed again
proc signal_nets {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            lappend names [$net getName]
        }
    }
    return $names
}

set touched {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* $name] || [string match TAP* $name]} continue
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [footprint $inst]} {
        lappend changed $inst
        foreach net [signal_nets $inst] {
            dict set touched $net 1
        }
    }
}

# The router stops with DRT-1231 on a pin beside a new cell whose net it did
# not route again (a scan enable in the trial on R6). The signal nets of the
# cells that abut a changed one in its row are routed again too; clock nets
# keep their wires.
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {round(1.0 * $dbu)}]
set neighbours 0
foreach inst $changed {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry x_min x_max other
        if {$x_max < [$box xMin] - $reach || $x_min > [$box xMax] + $reach || $other eq $inst} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
            if {![dict exists $touched [$net getName]]} {
                dict set touched [$net getName] 1
                incr neighbours
            }
        }
    }
}
utl::info FLW 955 "$neighbours nets of abutting cells to route again"
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $nets_before $name] ||
        [dict get $nets_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
        dict set touched $name 1
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 954 "[expr {[llength [$block getInsts]] - $instances_before}] cells added, $rerouted nets to route again"

global_route -end_incremental

# Functional setup: the swaps that eco_setup.tcl found in high mode on the
# same database (sizing and Vt only). They are applied once the incremental
# global route has ended: a swap marks the cell's nets for that route, and
# its end destroyed their detailed wires (R10's first swap left two nets
# unrouted, which the sign-off's parasitics check found). A swap to another
# Vt of the same cell keeps its layout, pins and wires; a swap to another
# size is rejected here, since it would need legalizing and routing.
set swap_file $::env(RESULTS_DIR)/eco_setup_swaps.txt
if {![file exists $swap_file]} {
    utl::error FLW 959 "$swap_file is missing: eco_setup.tcl must run first"
}
set source [open $swap_file]
set swap_count 0
foreach line [split [read $source] "\n"] {
    if {[string trim $line] eq ""} continue
    lassign $line name master_name
    set inst   [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 953 "setup swap not applicable: $line"
    }
    set old [$inst getMaster]
    if {[regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]} {
        utl::error FLW 951 "setup swap changes the cell's size, not only its Vt: $line"
    }
    $inst swapMaster $master
    incr swap_count
}
close $source
utl::info FLW 952 "$swap_count setup swaps from eco_setup.tcl applied"

set_propagated_clock [all_clocks]
# Should the router still stop on a pin without access, every signal net of
# the pin's cell loses its wires and the router runs again, at most twice.
# Clock nets keep their wires throughout: rerouted alone, their double
# spacing rule met the rails at their pins (the first trial left 230
# markers, most of them clock nets against VDD and VSS on M1 and M2).
# Shape count of each clock net's wire, to list the clock nets that the
# router rips up and routes again on its own (R9: pll_a and pll_b, left open
# at their then off-grid pins; the sign-off's routing check judges opens)
set clock_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        dict set clock_wires [$net getName] [[$net getWire] count]
    }
}

# The trunk nets' non-default rule of double spacing is tapered to the
# default at each pin by the main route, and the router reads the tapered
# pin segments back at double spacing: they break it against rails and
# pins that it cannot move (run R13, section 2; here 269 markers after the
# first pass of the first trial, none converging). The rules are relaxed to
# the default spacing for the route and restored after it, and the ruled
# nets' wires, which the router writes back without their taper marks, are
# kept in their global-wire slots and put back once the router's shapes are
# found equal to them.
set tech [ord::get_db_tech]
set relaxed {}
foreach rule [$block getNonDefaultRules] {
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} continue
        lappend relaxed [list $layer_rule [$layer_rule getSpacing]]
        $layer_rule setSpacing [$layer getSpacing]
    }
}
utl::info FLW 909 "[llength $relaxed] layer rules relaxed to the default spacing for the route"

proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via [$via getName] [$box xMin] [$box yMin]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort -unique $shapes]
}

set kept {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
    [odb::dbWire_create $net 1] append [$net getWire]
    dict set kept [$net getName] [wire_shapes [$net getWire]]
}
utl::info FLW 906 "[dict size $kept] nets with a rule kept aside for the route"

set report_file $::env(REPORTS_DIR)/6_0_eco_drc.rpt
close [open $report_file w]
for {set attempt 1} {$rerouted} {incr attempt} {
    if {![catch {detailed_route -output_drc $report_file \
                     -droute_end_iter 16 -verbose 1} message]} {
        break
    }
    set log [open $::env(LOG_DIR)/6_0_eco.log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    if {$attempt > 2 || ![llength $pins]} {
        error "detailed_route: $message"
    }
    foreach {- pin} $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            error "detailed_route: no instance for pin $pin"
        }
        foreach name [signal_nets $inst] {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        utl::warn FLW 956 "attempt $attempt: $pin had no access point, its cell's nets are routed again"
    }
}

# A marker that the router keeps pass after pass lies on a wire that it
# does not rip up (the second trial kept one M3 short between two nets of
# u_rd from its fourth pass to its last). The signal nets named in the
# markers lose their wires and are routed again, at most twice.
for {set round 1} {$rerouted && $round <= 2} {incr round} {
    set report [open $report_file]
    set marked [lsort -unique [regexp -all -inline {net:\S+} [read $report]]]
    close $report
    if {![llength $marked]} break
    foreach item $marked {
        set name [string range $item 4 end]
        set net  [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $kept $name]} {
            utl::error FLW 907 "router marker on $name, which the stage does not route again"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::warn FLW 908 "round $round: [llength $marked] nets of the router's markers routed again: [lrange $marked 0 9]"
    detailed_route -output_drc $report_file -droute_end_iter 16 -verbose 1
}

foreach entry $relaxed {
    lassign $entry layer_rule spacing
    $layer_rule setSpacing $spacing
}

set moved_nets {}
dict for {name shapes} $kept {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" || [wire_shapes [$net getWire]] ne $shapes} {
        lappend moved_nets $name
        continue
    }
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append [$net getGlobalWire]
    odb::dbWire_destroy [$net getGlobalWire]
}
if {[llength $moved_nets]} {
    utl::error FLW 905 "the route moved [llength $moved_nets] nets with a non-default rule: [lrange $moved_nets 0 9]"
}

# Fillers go in after the route, as in the main flow
filler_placement $::env(FILL_CELLS)
global_connect

# A stage that leaves router violations writes no database
set report [open $report_file]
set violations [regexp -all {violation type:} [read $report]]
close $report
if {$violations} {
    utl::error FLW 957 "detailed_route left $violations violations (reports/6_0_eco_drc.rpt)"
}

set rewired {}
dict for {name count} $clock_wires {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [$wire count] != $count} {
        lappend rewired $name
    }
}
if {[llength $rewired]} {
    utl::warn FLW 958 "the router changed the wires of [llength $rewired] clock nets: [lrange $rewired 0 19]"
}

# A net that had wires and still exists must have them again at the end
set unwired {}
foreach name $wired_before {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
        lappend unwired $name
    }
}
if {[llength $unwired]} {
    utl::error FLW 978 "[llength $unwired] nets lost their wires in the stage: [lrange $unwired 0 19]"
}

estimate_parasitics -global_routing
report_slack after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
