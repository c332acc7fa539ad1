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

buffer_root u_clk_pipe/u_scan_mux/u_mux
buffer_root u_clk_fabric/u_scan_mux/u_mux
buffer_root u_clk_apb/u_scan_mux/u_mux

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
# Scan clock matching
# ----------------------------------------------------------------------------

# In shift scan_clk enters all three trees, and the functional paths between
# them keep their hold checks there. scan_clk reaches the pclk and fclk roots
# through delay chains, so that each tree's registers see it when the pipe
# registers do. Each tree's arrival is its scan_clk arrival at the mux plus
# its own tree below, as the functional clock measures it.
proc shift_arrivals {} {
    create_clock -name scan_probe -period 10000.0 [get_ports scan_clk]
    set_propagated_clock [get_clocks scan_probe]
    estimate_parasitics -placement
    set arrivals {}
    foreach {root clock} {u_clk_pipe pipe_clk u_clk_fabric fclk u_clk_apb pclk} {
        set scan       [get_property [get_pins $root/u_scan_mux/u_mux/A1] arrival_max_rise]
        set functional [get_property [get_pins $root/u_scan_mux/u_mux/B1] arrival_max_rise]
        dict set arrivals $root [expr {$scan - $functional + [mean_clock_arrival $clock slow]}]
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
        $buffer setDoNotTouch 0
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }

    lassign [$mux getLocation] x y
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    for {set i 0} {$i < $stages} {incr i} {
        set buffer [odb::dbInst_create $block $master scan_delay_${root}_$i]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block scan_delay_${root}_net_$i]
        [$buffer findITerm Y] connect $net
        $buffer setDoNotTouch 1
    }
    $pin connect $net
}

# The chains are sized from a first guess of a stage's delay, then once more
# from the delay that the first chains measured.
set before [shift_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $before]]
set stages {}
dict for {root arrival} $before {
    dict set stages $root [expr {int(round(($latest - $arrival) / 25.0))}]
    delay_chain $root [dict get $stages $root]
}
set first [shift_arrivals]
dict for {root count} $stages {
    if {$count < 1} continue
    set stage_delay [expr {([dict get $first $root] - [dict get $before $root]) / $count}]
    delay_chain $root [expr {int(round(($latest - [dict get $before $root]) / $stage_delay))}]
}
# The delay cells are tied to the grid here, because they come after the
# last global_connect. They are left free of dont_touch: the resizer stops
# with RSZ-3006 where it must buffer a net in front of a dont_touch load.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![string match scan_delay_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
}

# The scan_clk port buffer drives the wire to all three roots' chains and
# muxes; at BUFx2 the first routed database had 275 ps of slew on it at SS.
foreach iterm [[[$block findBTerm scan_clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    }
}

dict for {root arrival} [shift_arrivals] {
    utl::info FLW 936 [format "shift: scan_clk at the %s registers %.0f ps, %.0f ps unmatched" \
        $root $arrival [dict get $before $root]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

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
