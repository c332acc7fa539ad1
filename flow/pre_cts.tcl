# ============================================================================
# pre_cts.tcl
# Clock roots, clock cells and macro clock pins
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, which is no routing layer.
# The tree is routed on M5 and above, and M5 has 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock path cells
# ----------------------------------------------------------------------------

# The RTL's wrappers name the smallest LVT cells. On the clock path they are
# swapped for stronger SLVT ones before the roots are placed.
set block [ord::get_db_block]
set clock_masters {
    ICGx1_ASAP7_75t_L  ICGx3_ASAP7_75t_SL
    AO22x1_ASAP7_75t_L AO22x2_ASAP7_75t_SL
    OR2x2_ASAP7_75t_L  OR2x4_ASAP7_75t_SL
}
set clock_cells [concat \
    [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] */u_icg] \
    u_clk_pipe/u_switch/u_or \
    u_clk_pipe/u_scan_mux/u_mux u_clk_fabric/u_scan_mux/u_mux u_clk_apb/u_scan_mux/u_mux]
foreach name $clock_cells {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_masters $master]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $clock_masters $master]]
    }
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------

# Each root sits where its clock enters: the switch and the pipe scan mux at
# the north-west corner of the PLL keep-out, between pll_a and pll_b, the
# fclk mux below its pin on the north edge and the pclk mux at the west
# edge. The placer and the tree builder would pull them to the middle of
# their fanout, leaving a long wire from the pin to the driver of the port,
# so they are fixed once legal.
set dbu   [$block getDefUnits]
set die_x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]

proc pin_location {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc place_root {pattern x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        $inst setLocation [expr {round($x / 0.054) * round(0.054 * $dbu)}] \
                          [expr {round($y / 0.27) * round(0.27 * $dbu)}]
        $inst setPlacementStatus PLACED
        incr moved
    }
    if {!$moved} {
        utl::error FLW 933 "no instance matches $pattern"
    }
}

set keepout_corner [list [expr {$die_x1 - 42.0 - 4.0}] [expr {42.0 + 4.0}]]
place_root u_clk_pipe/u_switch/*   {*}$keepout_corner
place_root u_clk_pipe/u_scan_mux/* {*}$keepout_corner

lassign [pin_location fclk] x y
place_root u_clk_fabric/u_scan_mux/* $x [expr {$y - 5.0}]
lassign [pin_location pclk] x y
place_root u_clk_apb/u_scan_mux/* [expr {$x + 3.0}] $y

detailed_placement
foreach inst [$block getInsts] {
    if {[string match u_clk_*/u_scan_mux/* [$inst getName]] ||
        [string match u_clk_pipe/u_switch/u_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers that they talk to. Their clock pins are taken off
# here and joined to the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
utl::info FLW 930 "[llength $::macro_clock_pins] macro clock pins held out of the tree"
