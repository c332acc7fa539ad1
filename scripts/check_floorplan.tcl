# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

set odb_file    [expr {[info exists ::env(DPU_ODB)] ? $::env(DPU_ODB) : "build/flow/results/3_place.odb"}]
set config_file [expr {[info exists ::env(DPU_CONFIG)] ? $::env(DPU_CONFIG) : "flow/config.mk"}]

read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set failures 0

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc pass {message} {
    puts "ok    $message"
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization_range {0.50 0.66}
set max_aspect        1.2
set pll_side          40.0
set pll_halo          2.0
set macro_halo        2.0
set pin_channel       10.0
set top_signal_layer  M7
set grid_layers       {M8 M9}
set non_scan_patterns {u_clk_pipe/u_switch/* */u_rst/stage* */u_*_rst/stage*}
set scan_chains       16

set north_ports {axi_* fclk fclk_rst_n}
set west_ports  {apb_* irq pclk pclk_rst_n pipe_rst_n scan_*}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set aspect [expr {max($die_x1 / $die_y1, $die_y1 / $die_x1)}]
if {$aspect > $max_aspect} {
    fail [format "aspect %.3f over %.1f" $aspect $max_aspect]
} else {
    pass [format "die %.2f x %.2f um, aspect %.3f" $die_x1 $die_y1 $aspect]
}

# The keep-out with its halo, clipped to the core, is not free area.
set pll_x0 [expr {$die_x1 - $pll_side}]
set keepout_x0 [expr {max($pll_x0 - $pll_halo, $core_x0)}]
set keepout_y1 [expr {min($pll_side + $pll_halo, $core_y1)}]
set keepout_area [expr {($core_x1 - $keepout_x0) * ($keepout_y1 - $core_y0)}]
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_area}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / $free_area}]
set line [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, free core %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area $free_area]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
    fail "$line outside [expr {100 * $low}]..[expr {100 * $high}]%"
} else {
    pass $line
}

# ----------------------------------------------------------------------------
# PLL keep-out
# ----------------------------------------------------------------------------

set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [um [$box xMin]] <= $pll_x0 - $pll_halo + 0.001 &&
        [um [$box yMax]] >= $pll_side + $pll_halo - 0.001 && [um [$box xMax]] >= $die_x1 - 0.001 &&
        [um [$box yMin]] <= 0.001} {
        set blocked 1
    }
}
if {$blocked} {
    pass "placement blockage over the keep-out and its halo"
} else {
    fail "no placement blockage covers the keep-out and its halo"
}

set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[um [$box xMin]] <= $pll_x0 + 0.001 && [um [$box yMax]] >= $pll_side - 0.001} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
set unobstructed {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
        lappend unobstructed [$layer getName]
    }
}
if {[llength $unobstructed]} {
    fail "keep-out has no routing blockage on $unobstructed"
} else {
    pass "routing blockage over the keep-out on [llength $obstructed] layers"
}

set intruders {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlap [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
            [expr {$pll_x0 - $pll_halo}] 0 $die_x1 [expr {$pll_side + $pll_halo}]]} {
        lappend intruders [$inst getName]
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlap [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]] \
                    $pll_x0 0 $die_x1 $pll_side]} {
                lappend intruders "[$net getName] on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}
if {[llength $intruders]} {
    fail "keep-out not empty: [lrange $intruders 0 4]"
} else {
    pass "keep-out and halo empty"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    if {$y1 >= $::die_y1 - 0.001} { return north }
    if {$x0 <= 0.001} { return west }
    if {$y0 <= 0.001} { return south }
    if {$x1 >= $::die_x1 - 0.001} { return east }
    if {abs($x1 - $::pll_x0) <= 0.001 && $y1 <= $::pll_side} { return keepout_west }
    if {abs($y0 - $::pll_side) <= 0.001 && $x0 >= $::pll_x0} { return keepout_north }
    return inside
}

proc expected_side {name} {
    if {$name eq "pll_a"} { return keepout_west }
    if {$name eq "pll_b"} { return keepout_north }
    foreach pattern $::north_ports {
        if {[string match $pattern $name]} { return north }
    }
    foreach pattern $::west_ports {
        if {[string match $pattern $name]} { return west }
    }
    return unknown
}

set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr pin_count
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set side [pin_side $bterm]
    set expected [expected_side $name]
    if {$side ne $expected} {
        lappend misplaced "$name on $side, expected $expected"
    }
}
if {[llength $misplaced]} {
    fail "[llength $misplaced] pins off their side: [lrange $misplaced 0 4]"
} else {
    pass "$pin_count pins on their sides"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set grid [$tech getManufacturingGrid]
set macro_faults {}
foreach macro $macros {
    set name [$macro getName]
    set orient [$macro getOrient]
    if {$orient ni {R0 MY R180 MX}} {
        lappend macro_faults "$name in $orient"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend macro_faults "$name off the manufacturing grid"
    }
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name outside the core"
    }
}
if {[llength $macro_faults]} {
    fail "macros: [lrange $macro_faults 0 4]"
} else {
    pass "[llength $macros] macros in N, FN, S or FS, on grid, in the core"
}

# A macro's pins are on its west edge in N and FS, on its east edge in FN
# and S. Nothing else may stand within the channel in front of them, and no
# cell within the halo.
set channel_faults {}
set halo_faults {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    if {[$macro getOrient] in {R0 MX}} {
        set front [list [expr {$x0 - $pin_channel}] $y0 $x0 $y1]
    } else {
        set front [list $x1 $y0 [expr {$x1 + $pin_channel}] $y1]
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[overlap {*}$front [um [$other_box xMin]] [um [$other_box yMin]] \
                [um [$other_box xMax]] [um [$other_box yMax]]]} {
            lappend channel_faults "[$other getName] in front of [$macro getName]"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[overlap [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
                [expr {[um [$macro_box xMin]] - $macro_halo + 0.001}] \
                [expr {[um [$macro_box yMin]] - $macro_halo + 0.001}] \
                [expr {[um [$macro_box xMax]] + $macro_halo - 0.001}] \
                [expr {[um [$macro_box yMax]] + $macro_halo - 0.001}]]} {
            lappend halo_faults "[$inst getName] by [$macro getName]"
        }
    }
}
if {[llength $channel_faults]} {
    fail "pin channels under $pin_channel um: [lrange $channel_faults 0 4]"
} else {
    pass "pin channels of $pin_channel um or more"
}
if {[llength $halo_faults]} {
    fail "[llength $halo_faults] cells in macro halos: [lrange $halo_faults 0 4]"
} else {
    pass "macro halos of $macro_halo um empty"
}

# ----------------------------------------------------------------------------
# Routing layers and grid
# ----------------------------------------------------------------------------

set settings {}
set file [open $config_file]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $file

proc level {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set top_level [level $top_signal_layer]
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
if {[level $min_layer] < 1 || [level $max_layer] > $top_level} {
    fail "routing layers $min_layer to $max_layer outside M1 to $top_signal_layer"
} else {
    pass "routing layers $min_layer to $max_layer"
}

set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr high_wires
            break
        }
    }
}
if {$high_wires} {
    fail "$high_wires signal nets above $top_signal_layer"
} else {
    pass "no signal wire above $top_signal_layer"
}

foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set found {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    lappend found [[$shape getTechLayer] getName]
                }
            }
        }
    }
    set missing {}
    foreach layer $grid_layers {
        if {$layer ni $found} {
            lappend missing $layer
        }
    }
    if {[llength $missing]} {
        fail "$supply has no straps on $missing"
    } else {
        pass "$supply mesh on $grid_layers"
    }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan_flops 0
set other_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} continue
    if {[string match SDF* [$master getName]]} {
        incr scan_flops
        continue
    }
    set allowed 0
    foreach pattern $non_scan_patterns {
        if {[string match $pattern [$inst getName]]} {
            set allowed 1
        }
    }
    if {!$allowed} {
        lappend other_flops "[$inst getName] ([$master getName])"
    }
}
set flop_count [expr {$scan_flops + [llength $other_flops]}]
set line [format "scan flops %d of %d outside the synchronizers (%.1f%%)" \
    $scan_flops $flop_count [expr {$flop_count ? 100.0 * $scan_flops / $flop_count : 0}]]
if {[llength $other_flops]} {
    fail "$line; not scanned: [lrange $other_flops 0 4]"
} else {
    pass $line
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Shift inputs and scan outputs reached from a net, through the buffers that
# repair adds on long chain links.
proc shift_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set chained {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set loads [shift_loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set last ""
    while {[llength $loads] == 1 && ![string match scan_out* [lindex $loads 0]]} {
        set last [lindex $loads 0]
        if {[dict exists $chained [$last getName]]} {
            lappend chain_faults "chain $chain loops at [$last getName]"
            break
        }
        dict set chained [$last getName] $chain
        set loads [shift_loads [[$last findITerm QN] getNet]]
    }
    if {$loads ne [list "scan_out\[$chain\]"]} {
        lappend chain_faults "chain $chain ends on {[lrange $loads 0 2]} instead of scan_out\[$chain\]"
    } elseif {$last ne "" && [string match */stage1* [$last getName]]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
}
set line "$scan_chains scan chains hold [dict size $chained] of $scan_flops scan flops"
if {[llength $chain_faults] || [dict size $chained] != $scan_flops} {
    fail "$line; [lrange $chain_faults 0 2]"
} else {
    pass $line
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: passed"
