# ============================================================================
# tapcell.tcl
# Rows around macros and keep-out, then taps
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Keep-out rows
# ----------------------------------------------------------------------------

# The row cutter sees only macros, so rows under the PLL keep-out and its
# halo are shortened here, taking their rails and end caps out with them.
set keepout_x0 [expr {[[$block getDieArea] xMax] - round(42.0 * $dbu)}]
set keepout_y1 [expr {round(42.0 * $dbu)}]

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_y1 || [$box xMax] <= $keepout_x0} continue
    set site    [$row getSite]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set name    [$row getName]
    set orient  [$row getOrient]
    set sites   [expr {($keepout_x0 - $x) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
    }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are cut 2 um around every macro, which is the macros' placement halo.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x 2.0 \
    -halo_width_y 2.0
