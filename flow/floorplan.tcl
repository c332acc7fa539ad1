# ============================================================================
# floorplan.tcl
# PLL keep-out and pins
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# PLL keep-out
# ----------------------------------------------------------------------------

# The display PLL sits in the die's south-east corner. Placement stays out of
# it and its halo; routing stays out of the PLL itself on every layer.
set pll_side     40.0
set pll_halo     2.0
set pll_x0       [expr {$die_x1 - $pll_side}]
set pll_y1       $pll_side

create_blockage -region [list [expr {$pll_x0 - $pll_halo}] 0 $die_x1 [expr {$pll_y1 + $pll_halo}]]

foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer \
        [expr {round($pll_x0 * $dbu)}] 0 [$die xMax] [expr {round($pll_y1 * $dbu)}]
}

source $::env(FLOW_DIR)/pins.tcl

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
