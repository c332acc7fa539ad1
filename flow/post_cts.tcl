# ============================================================================
# post_cts.tcl
# Tree edits, port budgets on the built tree, repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Switch inputs
# ----------------------------------------------------------------------------

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# The tree builder counts the switch's flops and gates as sinks of pll_a and
# pll_b, and delays them by the whole pipe tree to balance them against it.
# Their enable then reaches the gates half a tree late. The ports drive the
# switch directly instead, which is placed beside them.
proc unbuffer_port {port} {
    set block    [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    set buffers  {}
    set sinks    {}
    set pending  [list $port_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $port_net
    }
    foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    utl::info FLW 934 "$port: [llength $buffers] tree buffers removed, [llength $sinks] switch pins on the port"
}

unbuffer_port pll_a
unbuffer_port pll_b

# The switch's gate is the only load of each PLL port on the clock's way:
# the port's synchronizer flops hang on a buffer of their own, so that the
# port drives its long wire with the gate's pin alone. Dummy loads go.
proc isolate_port {port} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm $port] getNet]
    set others {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_gate $inst]} continue
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] eq "NULL"} {
            odb::dbInst_destroy $inst
            continue
        }
        lappend others $iterm
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    if {![llength $others]} return
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] clkbuf_port_$port]
    set local  [odb::dbNet_create $block clknet_port_$port]
    $local setSigType CLOCK
    $buffer setLocation [expr {$sum_x / [llength $others]}] [expr {$sum_y / [llength $others]}]
    $buffer setPlacementStatus PLACED
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $local
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $local
    utl::info FLW 947 "$port: [llength $others] switch pins on a buffer of their own"
}

isolate_port pll_a
isolate_port pll_b

# ----------------------------------------------------------------------------
# Root drivers
# ----------------------------------------------------------------------------

# The tree's first buffer lies tens of microns from its scan mux, and the mux
# drives that wire alone. A strong buffer beside each mux drives it instead.
proc buffer_root {mux} {
    set block  [ord::get_db_block]
    set inst   [$block findInst $mux]
    set output [$inst findITerm Y]
    set tree   [$output getNet]
    regsub -all {[^A-Za-z0-9]+} $mux _ name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] clkbuf_root_$name]
    set net    [odb::dbNet_create $block clknet_root_$name]
    $net setSigType CLOCK
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $output disconnect
    $output connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tree
}

buffer_root u_clk_fabric/u_scan_mux/u_mux
buffer_root u_clk_apb/u_scan_mux/u_mux

# ----------------------------------------------------------------------------
# Pipe clock trunk
# ----------------------------------------------------------------------------

# The tree builder joins the unit gates by an H-tree from the centre of their
# spread, so that a gate next to the PLL corner is reached over the middle of
# the die, and it pads the small units to the large ones. Its buffers above
# the gates are replaced by a trunk that runs from the root straight to
# each gate, and the branches are matched by delay afterwards.
proc output_net {inst} {
    return [[$inst findITerm Y] getNet]
}

# Buffers from which a unit gate is reached through buffers only
proc gate_feeders {net} {
    set found 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
            set found 1
        } elseif {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
            if {[gate_feeders [output_net $inst]]} {
                dict set ::trunk_old $inst 1
                set found 1
            }
        }
    }
    return $found
}

# The tree builder delays the ungated registers by a chain of buffers to
# match them to the old top level; the chain goes with it.
proc strip_chain {iterm} {
    while {1} {
        set inst [$iterm getInst]
        if {![is_buffer $inst] || [output_net $inst] eq "NULL"} { return $iterm }
        set loads {}
        foreach load [[output_net $inst] getITerms] {
            if {![$load isOutputSignal]} { lappend loads $load }
        }
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} { return $iterm }
        dict set ::trunk_old $inst 1
        set iterm [lindex $loads 0]
    }
}

set mux       [$block findInst u_clk_pipe/u_scan_mux/u_mux]
set root_net  [[$mux findITerm Y] getNet]
set ::trunk_old {}
gate_feeders $root_net

# Loads of the old top level: gates, the ungated registers' tree and idle
# dummy loads
set gate_pins {}
set ungated   {}
foreach net [concat [list $root_net] [lmap inst [dict keys $::trunk_old] {output_net $inst}]] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $::trunk_old $inst]} continue
        if {[is_gate $inst]} {
            lappend gate_pins $iterm
        } elseif {[is_buffer $inst] && ([output_net $inst] eq "NULL" || [llength [[output_net $inst] getITerms]] < 2)} {
            dict set ::trunk_old $inst 1
        } else {
            lappend ungated [strip_chain $iterm]
        }
    }
}
foreach iterm [concat $gate_pins $ungated] {
    $iterm disconnect
}
foreach inst [dict keys $::trunk_old] {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}
utl::info FLW 944 "pipe trunk: [dict size $::trunk_old] tree buffers removed, [llength $gate_pins] gates, [llength $ungated] ungated loads"

# Targets in microns: each gate, and the centroid of the ungated loads
proc iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set targets {}
foreach iterm $gate_pins {
    lappend targets [list {*}[iterm_xy $iterm] [list $iterm]]
}
if {[llength $ungated]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $ungated {
        lassign [iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lappend targets [list [expr {$sum_x / [llength $ungated]}] [expr {$sum_y / [llength $ungated]}] $ungated]
}

# Trunk nodes: x, y, parent, length from the root. Each target is joined to
# the node nearest to it that lies on a shortest path from the root, by an
# L-shaped branch.
set trunk_step  60.0
set trunk_slack 8.0
lassign [$mux getLocation] mux_x mux_y
set root_x [expr {$mux_x / double($dbu)}]
set root_y [expr {$mux_y / double($dbu)}]
set nodes [list [list $root_x $root_y -1 0.0]]
set node_loads [dict create 0 {}]

proc distance {x0 y0 x1 y1} {
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set order {}
foreach target $targets {
    lassign $target x y
    lappend order [list [distance $root_x $root_y $x $y] $target]
}
foreach entry [lsort -real -decreasing -index 0 $order] {
    lassign [lindex $entry 1] x y loads
    set direct [lindex $entry 0]
    set best 0
    set best_distance [distance $root_x $root_y $x $y]
    set index 0
    foreach node $nodes {
        lassign $node nx ny parent length
        set rest [distance $nx $ny $x $y]
        if {$length + $rest <= $direct + $trunk_slack && $rest < $best_distance} {
            set best $index
            set best_distance $rest
        }
        incr index
    }
    lassign [lindex $nodes $best] px py parent length
    # Along the longer leg first, a buffer every trunk_step microns; the last
    # buffer drives the tap's pins
    if {abs($x - $px) >= abs($y - $py)} {
        lassign [list $x $py] cx cy
    } else {
        lassign [list $px $y] cx cy
    }
    set total [distance $px $py $x $y]
    set first [distance $px $py $cx $cy]
    set steps [expr {max(1, int(ceil($total / $trunk_step)))}]
    set from  $best
    for {set i 1} {$i < $steps} {incr i} {
        set along [expr {$i * $total / double($steps)}]
        if {$along <= $first} {
            set fraction [expr {$along / $first}]
            set nx [expr {$px + ($cx - $px) * $fraction}]
            set ny [expr {$py + ($cy - $py) * $fraction}]
        } else {
            set fraction [expr {($along - $first) / ($total - $first)}]
            set nx [expr {$cx + ($x - $cx) * $fraction}]
            set ny [expr {$cy + ($y - $cy) * $fraction}]
        }
        lappend nodes [list $nx $ny $from [expr {$length + $along}]]
        set from [expr {[llength $nodes] - 1}]
        dict set node_loads $from {}
    }
    dict lappend node_loads $from {*}$loads
}

# One buffer a node; the root node's buffer sits beside the mux
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set root_master  [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set trunk_rule [$root_net getNonDefaultRule]
set node_nets {}
set index 0
foreach node $nodes {
    lassign $node x y parent length
    set master [expr {$index == 0 ? $root_master : $trunk_master}]
    set buffer [odb::dbInst_create $block $master clkbuf_trunk_$index]
    set net    [odb::dbNet_create $block clknet_trunk_$index]
    $net setSigType CLOCK
    if {$trunk_rule ne "NULL"} {
        $net setNonDefaultRule $trunk_rule
    }
    $buffer setLocation [expr {round($x / 0.054) * round(0.054 * $dbu)}] \
                        [expr {round($y / 0.27) * round(0.27 * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    if {$index == 0} {
        [$buffer findITerm A] connect $root_net
    } else {
        [$buffer findITerm A] connect [lindex $node_nets $parent]
    }
    foreach iterm [dict get $node_loads $index] {
        $iterm connect $net
    }
    lappend node_nets $net
    incr index
}
utl::info FLW 945 "pipe trunk: [llength $nodes] buffers to [llength $targets] taps"

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Each macro clock pin gets a copy of the leaf buffer nearest to it, below its
# own clock gate, fed from that buffer's input. The macro is then clocked with
# the registers around it, and its 25 fF pin loads no register's leaf.
proc leaf_buffers {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[[$inst getMaster] isSequential]} {
                incr registers
            } elseif {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
        if {$registers && $driver ne "" && [is_buffer $driver]} {
            lappend leaves $driver
        }
    }
    return $leaves
}

set macro_buffers 0
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set root  [$block findNet $net_name]
    if {$root eq "NULL"} {
        utl::error FLW 935 "clock net $net_name of $inst_name/$pin is gone after the tree"
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set nearest ""
    set nearest_distance -1
    foreach leaf [leaf_buffers $root] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }

    # A gate without a tree below it drives its few loads directly.
    if {$nearest eq ""} {
        $iterm connect $root
        continue
    }

    regsub -all {[^A-Za-z0-9]+} $inst_name _ name
    append name _$pin
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_macro_$name]
    set net    [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    $buffer setLocation [expr {$pin_x - [[$nearest getMaster] getWidth]}] $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    incr macro_buffers
}
utl::info FLW 931 "$macro_buffers macro clock pins on buffers of their own"

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree is built, so the constraints are read again.
# The timing graph is rebuilt first: after the tree builder's edits, setting a
# port load on the old graph crashes OpenSTA.
sta::network_changed
set ::clock_tree_built 1
read_sdc $::env(DPU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock leaf slew
# ----------------------------------------------------------------------------

# The first routed databases had a few register clock pins at 63 to 71 ps of
# slew at TT against 60. Each clock buffer whose sinks see more than
# leaf_slew at SS on the placement estimate is sized up one step a round.
# The margin covers the routed wires: leaves are routed on M2 and M3, not on
# the M5 of the estimate, and a leaf of 24 registers within 20 um of its
# BUFx16f came out at 61.4 ps at TT with a 50 ps target.
set leaf_slew  40.0
set ::leaf_splits 0
set buf_sizes  {2 3 4 4f 5 6f 8 10 12 12f 16f 24}

# A net whose driver is already a BUFx16f or larger is split in two by the
# median of its sinks along their wider spread; the copy of the driver sits
# at the centre of the half it takes over.
proc split_leaf {driver net} {
    set block [ord::get_db_block]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks [list {*}[iterm_xy $iterm] $iterm]
        }
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $sinks]
    set moved  [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $moved {
        set sum_x [expr {$sum_x + [lindex $sink 0]}]
        set sum_y [expr {$sum_y + [lindex $sink 1]}]
    }
    set dbu [$block getDefUnits]
    regsub -all {[^A-Za-z0-9]+} [$net getName] _ name

    # A net split before can need a second split in a later round, so the
    # new names carry a count
    incr ::leaf_splits
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_${name}_$::leaf_splits]
    set half   [odb::dbNet_create $block clknet_split_${name}_$::leaf_splits]
    $half setSigType CLOCK
    $buffer setLocation [expr {round($sum_x / [llength $moved] / 0.054) * round(0.054 * $dbu)}] \
                        [expr {round($sum_y / [llength $moved] / 0.27) * round(0.27 * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $half
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    foreach sink $moved {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $half
    }
}

# A leaf that is still slow at the largest driver often has a long wire to
# some of its sinks: the tree builder clusters registers that placement
# spread apart, and can leave a leaf buffer 100 um from all of its registers.
# The sinks more than far_sink from the driver get a copy of it at their
# centroid, or the driver itself moves there when every sink is far. A later
# round then sees the longer wire on the driver's input. Only a leaf without
# far sinks is split in two.
set ::far_sink 20.0

proc split_far {driver net} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    lassign [iterm_xy [$driver findITerm Y]] driver_x driver_y
    set sinks {}
    set far   {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend sinks $iterm
        lassign [iterm_xy $iterm] x y
        if {[distance $driver_x $driver_y $x $y] > $::far_sink} {
            lappend far [list $x $y $iterm]
        }
    }
    if {![llength $far]} {
        return 0
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $far {
        set sum_x [expr {$sum_x + [lindex $sink 0]}]
        set sum_y [expr {$sum_y + [lindex $sink 1]}]
    }
    set location [list [expr {round($sum_x / [llength $far] / 0.054) * round(0.054 * $dbu)}] \
                       [expr {round($sum_y / [llength $far] / 0.27) * round(0.27 * $dbu)}]]
    if {[llength $far] == [llength $sinks]} {
        lassign $location x y
        if {[distance $driver_x $driver_y [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] < 2.0} {
            return 0
        }
        $driver setLocation {*}$location
        $driver setPlacementStatus PLACED
        return 1
    }
    regsub -all {[^A-Za-z0-9]+} [$net getName] _ name
    incr ::leaf_splits
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_${name}_$::leaf_splits]
    set half   [odb::dbNet_create $block clknet_split_${name}_$::leaf_splits]
    $half setSigType CLOCK
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $half
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    foreach sink $far {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $half
    }
    return 1
}

for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set resized 0
    set split   0
    set stuck   0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set worst_slew 0.0
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            if {![is_buffer [$iterm getInst]] && ![is_gate [$iterm getInst]]} {
                incr registers
            }
            set pin [get_pins -quiet [$iterm getName]]
            if {$pin eq ""} continue
            foreach property {slew_max_rise slew_max_fall} {
                set slew [get_property $pin $property]
                if {$slew ne "" && $slew > $worst_slew} {
                    set worst_slew $slew
                }
            }
        }
        if {$driver eq "" || $worst_slew <= $leaf_slew} continue
        set master [[$driver getMaster] getName]
        if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> size flavor]} {
            utl::warn FLW 948 [format "clock net %s: %.1f ps at SS, driver %s not sized" \
                [$net getName] $worst_slew $master]
            incr stuck
            continue
        }
        if {[lsearch $buf_sizes $size] >= [lsearch $buf_sizes 16f]} {
            if {$registers > 0 && ![string match clknet_trunk_* [$net getName]] &&
                [split_far $driver $net]} {
                incr split
                continue
            }
            if {$registers < 4} {
                utl::warn FLW 948 [format "clock net %s: %.1f ps at SS, %s drives %d registers" \
                    [$net getName] $worst_slew $master $registers]
                incr stuck
                continue
            }
            split_leaf $driver $net
            incr split
            continue
        }
        set target BUFx[lindex $buf_sizes [expr {[lsearch $buf_sizes $size] + 1}]]_ASAP7_75t_SL
        $driver swapMaster [[ord::get_db] findMaster $target]
        incr resized
    }
    utl::info FLW 949 "leaf slew round $round: $resized clock buffers sized up, $split nets split, $stuck left"
    if {!$resized && !$split} break
}

# ----------------------------------------------------------------------------
# Pipe branch matching
# ----------------------------------------------------------------------------

# The trunk reaches the units at different times and their trees differ in
# depth. Branches whose latest register is early get delay buffers at their
# tap, until each ends within branch_window of the latest.
proc trunk_branch {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[string match clknet_trunk_* [$net getName]]} { return $iterm }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set iterm [$driver findITerm [expr {[is_gate $driver] ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} { return "" }
    }
}

proc branch_latencies {} {
    set found {}
    set latencies [::clock_arrival::latencies {}]
    if {![dict exists $latencies pipe_clk]} { return {} }
    dict for {pin corners} [dict get $latencies pipe_clk] {
        if {![dict exists $corners slow]} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {[string match u_clk_pipe/u_switch/* [[$iterm getInst] getName]]} continue
        set branch [trunk_branch $iterm]
        if {$branch eq ""} continue
        dict lappend found $branch [expr {[dict get $corners slow] * 1e12}]
    }
    return $found
}

proc delay_branch {iterm stages index} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
    set net    [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    $iterm disconnect
    for {set i 0} {$i < $stages} {incr i} {
        set buffer [odb::dbInst_create $block $master clkbuf_match_${index}_$i]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block clknet_match_${index}_$i]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $iterm connect $net
}

set branch_window 30.0
set stage_delay   24.0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set branches [branch_latencies]
    set latest 0.0
    dict for {branch times} $branches {
        set latest [expr {max($latest, [tcl::mathfunc::max {*}$times])}]
    }
    set added 0
    dict for {branch times} $branches {
        set last  [tcl::mathfunc::max {*}$times]
        set first [tcl::mathfunc::min {*}$times]
        set stages 0
        if {$last <= $latest - $branch_window} {
            set stages [expr {int(floor(($latest - $branch_window / 2.0 - $last) / $stage_delay))}]
        }
        utl::info FLW 946 [format "match %d: %-40s %4d sinks %3.0f to %3.0f ps, %d stages" $round \
            [[$branch getInst] getName] [llength $times] $first $last $stages]
        if {$stages < 1} continue
        delay_branch $branch $stages ${round}_[incr added]
    }
    if {!$added} break
}

# ----------------------------------------------------------------------------
# Scan clock matching
# ----------------------------------------------------------------------------

# In shift scan_clk enters all three trees, and the functional paths between
# them keep their hold checks there. scan_clk reaches the pclk and fclk roots
# through delay chains, so that each tree's registers see it when the pipe
# registers do. The chains are SLVT buffers like the trees, so that the
# match found at SS also holds at FF.
set block [ord::get_db_block]

# The scan_clk port buffer drives the wire to all three roots' chains and
# muxes; at BUFx2 the first routed database had 275 ps of slew on it at SS.
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    }
}

# The wire from the port buffer to the pipe and fabric roots runs up to
# 220 um across the die. Left to the resizer, it got one BUFx2 at placement
# and more buffers at global route, after the chains below had been matched:
# in R9 those moved the pipe tree's scan_clk arrival by about 100 ps against
# the pclk tree, and the scan_in paths missed hold in shift by 86 ps at SS.
# Each far root now gets its own string of SLVT buffers, at most 60 um
# apart, before the chains are matched; the strings' nets and the chains'
# nets are marked dont_touch so that no later repair changes the match.
proc scan_sinks {net} {
    # Loads reached from net through buffers that are not delay cells:
    # {iterm ...}, and the buffers passed on the way
    set sinks {}
    set passed {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] && ![string match scan_delay_* [$inst getName]]} {
            lappend passed $inst
            lassign [scan_sinks [[$inst findITerm Y] getNet]] more more_passed
            lappend sinks {*}$more
            lappend passed {*}$more_passed
        } else {
            lappend sinks $iterm
        }
    }
    return [list $sinks $passed]
}

set scan_port_buffer ""
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
    if {[is_buffer [$iterm getInst]]} {
        set scan_port_buffer [$iterm getInst]
    }
}
if {$scan_port_buffer eq ""} {
    utl::error FLW 940 "scan_clk has no port buffer"
}
set scan_trunk_net [[$scan_port_buffer findITerm Y] getNet]
lassign [scan_sinks $scan_trunk_net] scan_loads scan_passed
lassign [$scan_port_buffer getLocation] scan_x0 scan_y0
set string_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set scan_protected [list $scan_trunk_net]
foreach iterm $scan_loads {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x1 y1
    set length [expr {double(abs($x1 - $scan_x0) + abs($y1 - $scan_y0)) / $dbu}]
    set count [expr {int(ceil($length / 60.0)) - 1}]
    $iterm disconnect
    set net $scan_trunk_net
    for {set i 0} {$i < $count} {incr i} {
        set f [expr {double($i + 1) / ($count + 1)}]
        set buffer [odb::dbInst_create $block $string_master scan_trunk_[$inst getId]_$i]
        $buffer setLocation [expr {round($scan_x0 + $f * ($x1 - $scan_x0))}] \
                            [expr {round($scan_y0 + $f * ($y1 - $scan_y0))}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block scan_trunk_[$inst getId]_net_$i]
        [$buffer findITerm Y] connect $net
        lappend scan_protected $net
    }
    $iterm connect $net
    utl::info FLW 941 [format "scan_clk to %s: %.0f um, %d buffers" [$iterm getName] $length $count]
}
foreach inst $scan_passed {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
utl::info FLW 942 "scan_clk: [llength $scan_passed] resizer buffers replaced by strings"

# Midway between early and late arrival of a clock at a pin, in ps
proc pin_arrival {pin clock corner} {
    set vertex [lindex [[sta::find_pin $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $times $clock $corner]} {
        utl::error FLW 939 "no $clock arrival at $pin at the $corner corner"
    }
    return [expr {[dict get $times $clock $corner] * 1e12}]
}

# Each tree's arrival is its scan_clk arrival at the mux plus its own tree
# below, as the functional clock measures it: {root {corner ps}}
proc shift_arrivals {} {
    create_clock -name scan_probe -period 10000.0 [get_ports scan_clk]
    set_propagated_clock [get_clocks scan_probe]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals {}
    foreach {root clock} {u_clk_pipe pipe_clk u_clk_fabric fclk u_clk_apb pclk} {
        foreach corner {slow fast} {
            set scan       [pin_arrival $root/u_scan_mux/u_mux/A1 scan_probe $corner]
            set functional [pin_arrival $root/u_scan_mux/u_mux/B1 $clock $corner]
            dict set arrivals $root $corner \
                [expr {$scan - $functional + [mean_clock_arrival $clock $corner]}]
        }
    }
    delete_clock [get_clocks scan_probe]
    return $arrivals
}

# A root's chain is rebuilt with the given number of stages, at its mux.
proc delay_chain {root stages} {
    set block [ord::get_db_block]
    set mux   [$block findInst $root/u_scan_mux/u_mux]
    set pin   [$mux findITerm A1]
    set net   [$pin getNet]
    set old   {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match scan_delay_${root}_* [$driver getName]]} break
        lappend old $driver
        set net [[$driver findITerm A] getNet]
    }
    $pin disconnect
    foreach buffer $old {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }

    lassign [$mux getLocation] x y
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
    for {set i 0} {$i < $stages} {incr i} {
        set buffer [odb::dbInst_create $block $master scan_delay_${root}_$i]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block scan_delay_${root}_net_$i]
        [$buffer findITerm Y] connect $net
    }
    $pin connect $net
}

# Stage count whose worse residual over both corners is smallest
proc best_stages {arrival target stage_delay} {
    set best 0
    set best_error -1
    for {set count 0} {$count <= 40} {incr count} {
        set error 0.0
        foreach corner {slow fast} {
            set residual [expr {[dict get $target $corner] - [dict get $arrival $corner] \
                                - $count * [dict get $stage_delay $corner]}]
            set error [expr {max($error, abs($residual))}]
        }
        if {$best_error < 0 || $error < $best_error} {
            set best $count
            set best_error $error
        }
    }
    return $best
}

# The root with the latest arrival at the slow corner is the target. The
# chains are sized from a first guess of a stage's delay, then once more
# from the delay that the first chains measured at each corner.
set before [shift_arrivals]
set target_root ""
dict for {root corners} $before {
    if {$target_root eq "" || [dict get $corners slow] > [dict get $before $target_root slow]} {
        set target_root $root
    }
}
set target [dict get $before $target_root]
set stages {}
dict for {root corners} $before {
    if {$root eq $target_root} continue
    dict set stages $root [best_stages $corners $target {slow 20.0 fast 10.0}]
    delay_chain $root [dict get $stages $root]
}
set first [shift_arrivals]
dict for {root count} $stages {
    if {$count < 1} continue
    set stage_delay {}
    foreach corner {slow fast} {
        dict set stage_delay $corner [expr {([dict get $first $root $corner] - [dict get $before $root $corner]) / $count}]
    }
    delay_chain $root [best_stages [dict get $before $root] $target $stage_delay]
}

# The delay cells and strings are tied to the grid here, because they come
# after the last global_connect. They are left free of dont_touch: the resizer stops
# with RSZ-3006 where it must buffer a net in front of a dont_touch load.
foreach inst [$block getInsts] {
    if {![string match scan_delay_* [$inst getName]] &&
        ![string match scan_trunk_* [$inst getName]]} continue
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    if {[string match scan_delay_* [$inst getName]]} {
        lappend scan_protected [[$inst findITerm Y] getNet]
    }
}
foreach net $scan_protected {
    $net setDoNotTouch 1
}
utl::info FLW 943 "scan_clk: [llength $scan_protected] nets kept from later repair"

set after [shift_arrivals]
dict for {root corners} $after {
    foreach corner {slow fast} {
        utl::info FLW 936 [format "shift %s: scan_clk at the %s registers %.0f ps, %+.0f ps from %s (unmatched %.0f ps)" \
            $corner $root [dict get $corners $corner] \
            [expr {[dict get $corners $corner] - [dict get $after $target_root $corner]}] \
            $target_root [dict get $before $root $corner]]
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The shift stage's hold buffers on scan inputs cost a few ps of setup, and
# the stage stops on any negative slack, so repair here keeps a margin.
set ::env(SETUP_SLACK_MARGIN) 10
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Slack after repair at each corner
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1] 0]
        utl::info FLW 932 [format "post-cts %s %s: worst slack %.1f ps" $corner $check [get_property $path slack]]
    }
}
report_tns
