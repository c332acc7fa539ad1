# ============================================================================
# macros.tcl
# Macro placement by region
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set core   [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Macros of one unit, by instance name, in name order.
proc unit_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        utl::error FLW 901 "no macro matches $pattern"
    }
    return [lsort -dictionary $found]
}

proc macro_width {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [expr {double([$master getWidth]) / [[ord::get_db_block] getDefUnits]}]
}

# Lower-left corners snap to the row and site grid (0.27 and 0.054 um),
# which lies on the manufacturing grid.
proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# A pin-facing pair from its lower-left corner: the left macro mirrored (FN,
# pins on its east edge), the channel, then the right macro (N, pins on its
# west edge).
global channel pair_gap
set channel 10.0
set pair_gap 5.0

proc place_pair {left right x y} {
    set x [snap $x 0.054]
    set y [snap $y 0.27]
    place_macro -macro_name $left -location [list $x $y] -orientation MY
    set x_right [expr {ceil(($x + [macro_width $left] + $::channel) / 0.054) * 0.054}]
    place_macro -macro_name $right -location [list $x_right $y] -orientation R0
    return [expr {$x_right + [macro_width $right] + $::pair_gap}]
}

proc place_single {name x y orientation} {
    place_macro -macro_name $name -location [list [snap $x 0.054] [snap $y 0.27]] \
        -orientation $orientation
    return [expr {[snap $x 0.054] + [macro_width $name] + $::pair_gap}]
}

# ----------------------------------------------------------------------------
# North band: FIFOs below a strip for the AXI port registers
# ----------------------------------------------------------------------------

set port_strip 10.8
set fifo_y     [expr {$core_y1 - $port_strip - 28.0}]

lassign [unit_macros u_src_fifo/*] src0 src1 src2 src3
lassign [unit_macros u_dst_fifo/*] dst0 dst1
set x [expr {$core_x0 + 2.0}]
set x [place_pair $src0 $src1 $x $fifo_y]
set x [place_pair $src2 $src3 $x $fifo_y]
set x [place_pair $dst0 $dst1 $x $fifo_y]

lassign [unit_macros u_out_fifo/*] out0 out1 out2 out3
set x [expr {$core_x1 - 2.0 - 2 * (2 * 8.36 + $channel) - $pair_gap}]
set x [place_pair $out0 $out1 $x $fifo_y]
set x [place_pair $out2 $out3 $x $fifo_y]

# ----------------------------------------------------------------------------
# West column: line buffers beside the register file strip
# ----------------------------------------------------------------------------

set middle_y0 [expr {$core_y0 + 46.0}]
set middle_y1 [expr {$fifo_y - 4.0}]
set buffer_y  [expr {($middle_y0 + $middle_y1 - 42.0) / 2}]

set buffers [unit_macros u_vscale/*]
set x [expr {$core_x0 + 14.0}]
set x [place_pair [lindex $buffers 0] [lindex $buffers 1] $x $buffer_y]
set x [place_pair [lindex $buffers 2] [lindex $buffers 3] $x $buffer_y]
foreach name [lrange $buffers 4 end] {
    set x [place_single $name $x $buffer_y MY]
}

# ----------------------------------------------------------------------------
# Centre: coefficient tables
# ----------------------------------------------------------------------------

lassign [unit_macros u_hscale/*] hcoef vcoef
set coef_x [expr {$core_x0 + 0.62 * ($core_x1 - $core_x0)}]
set coef_y [expr {($middle_y0 + $middle_y1 - 11.2) / 2}]
place_pair $vcoef $hcoef $coef_x $coef_y

# ----------------------------------------------------------------------------
# South band, west of the keep-out: LUTs
# ----------------------------------------------------------------------------

lassign [unit_macros u_color/*] lut_r lut_g lut_b
set x [expr {$core_x1 - 42.0 - 16.0 - 2 * 8.36 - $channel - $pair_gap - 8.36}]
set x [place_pair $lut_r $lut_g $x $core_y0]
place_single $lut_b $x $core_y0 MY

# ----------------------------------------------------------------------------
# East column, north of the keep-out: histogram banks
# ----------------------------------------------------------------------------

lassign [unit_macros u_hist/*] bank0 bank1
set x [expr {$core_x1 - 2 * 8.36 - $channel - 0.2}]
place_pair $bank0 $bank1 $x [expr {$core_y0 + 42.0 + 10.0}]

# ----------------------------------------------------------------------------
# Fix
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
