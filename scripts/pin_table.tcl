# ============================================================================
# pin_table.tcl
# Outline and pin tables from the routed database
# ============================================================================

# The run label is required, because every figure in the integration notes
# names the run that made it.
if {![info exists ::env(DPU_RUN)] || $::env(DPU_RUN) eq ""} {
    utl::error FLW 990 "set DPU_RUN to the run that made the database (for example R7)"
}
set run    $::env(DPU_RUN)
set odb    [expr {[info exists ::env(DPU_ODB)] ? $::env(DPU_ODB) : "build/flow/results/6_final.odb"}]
set output [expr {[info exists ::env(DPU_PINS)] ? $::env(DPU_PINS) : "doc/integration_pins.rst"}]

read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc size {x0 y0 x1 y1 {digits 2}} {
    global dbu
    return [format "%.*f x %.*f" $digits [expr {double($x1 - $x0) / $dbu}] $digits [expr {double($y1 - $y0) / $dbu}]]
}

# One reStructuredText simple table: a header row and the body rows.
proc rst_table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set column 0
        foreach cell $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
            incr column
        }
    }
    set rule {}
    foreach width $widths {
        lappend rule [string repeat = $width]
    }
    set rule [join $rule "  "]

    set lines {}
    foreach row [concat [list $header] $rows] {
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format "%-*s" $width $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    return [join [concat [list $rule [lindex $lines 0] $rule] [lrange $lines 1 end] [list $rule]] \n]
}

# ----------------------------------------------------------------------------
# Outline and PLL keep-out
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# The keep-out is the area that the routing obstructions cover. Every
# obstruction must be the same box, or the keep-out is not what the
# floorplan meant.
set keepout {}
set keepout_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$keepout eq ""} {
        set keepout $corners
    } elseif {$corners ne $keepout} {
        utl::error FLW 991 "routing obstructions differ: $keepout and $corners"
    }
    lappend keepout_layers [[$box getTechLayer] getName]
}
if {$keepout eq ""} {
    utl::error FLW 992 "$odb has no routing obstruction for the PLL keep-out"
}
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1

set halo {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 &&
        [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
        set halo [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$halo eq ""} {
    utl::error FLW 993 "$odb has no placement blockage over the PLL keep-out"
}

set outline_rows [list \
    [list Die "[um $die_x0], [um $die_y0]" "[um $die_x1], [um $die_y1]" [size $die_x0 $die_y0 $die_x1 $die_y1]] \
    [list Core "[um [$core xMin]], [um [$core yMin]]" "[um [$core xMax]], [um [$core yMax]]" \
        [size [$core xMin] [$core yMin] [$core xMax] [$core yMax]]] \
    [list "PLL keep-out" "[um $keep_x0], [um $keep_y0]" "[um $keep_x1], [um $keep_y1]" \
        [size $keep_x0 $keep_y0 $keep_x1 $keep_y1]] \
    [list "Placement blockage" "[um [lindex $halo 0]], [um [lindex $halo 1]]" \
        "[um [lindex $halo 2]], [um [lindex $halo 3]]" [size {*}$halo]]]

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

set side_rank {north 0 west 1 south 2 east 3 {keep-out west} 4 {keep-out north} 5}

proc pin_side {x0 y0 x1 y1} {
    global die_x0 die_y0 die_x1 die_y1 keep_x0 keep_y0 keep_x1 keep_y1
    if {$y1 == $die_y1} { return north }
    if {$x0 == $die_x0} { return west }
    if {$y0 == $die_y0} { return south }
    if {$x1 == $die_x1} { return east }
    if {$x1 == $keep_x0 && $y0 >= $keep_y0 && $y1 <= $keep_y1} { return "keep-out west" }
    if {$y0 == $keep_y1 && $x0 >= $keep_x0 && $x1 <= $keep_x1} { return "keep-out north" }
    return ""
}

set pins {}
set shapes {}
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        utl::error FLW 994 "port $name has no pin shape"
    }

    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin $bpins {
            foreach box [$bpin getBoxes] {
                set key [list $name [[$box getTechLayer] getName] \
                    [expr {[$box xMax] - [$box xMin]}] [$box yMin] [$box yMax]]
                dict lappend supplies $key [expr {([$box xMin] + [$box xMax]) / 2.0}]
            }
        }
        continue
    }

    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        utl::error FLW 995 "port $name has more than one pin shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set side [pin_side $x0 $y0 $x1 $y1]
    if {$side eq ""} {
        utl::error FLW 996 "port $name is on no die edge and no keep-out side"
    }
    set layer [[$box getTechLayer] getName]
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    set along [expr {$side in {west east {keep-out west}} ? $cy : $cx}]

    set base  $name
    set index ""
    regexp {^(.*)\[([0-9]+)\]$} $name -> base index
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : ([$bterm getIoType] eq "OUTPUT" ? "out" : "inout")}]
    lappend pins [list [dict get $side_rank $side] $along $base $index $direction $side $layer $cx $cy]

    dict incr shapes [list $side $layer [size $x0 $y0 $x1 $y1 3]]
}
set pins [lsort -real -index 1 $pins]
set pins [lsort -integer -index 0 $pins]

# A bus is one row while its pins follow each other along the side with
# consecutive indices on one layer.
set groups {}
foreach pin $pins {
    lassign $pin rank along base index direction side layer cx cy
    if {[llength $groups]} {
        set last [lindex $groups end]
        lassign $last g_base g_direction g_side g_layer g_pins
        set previous [lindex $g_pins end]
        if {$index ne "" && $g_base eq $base && $g_direction eq $direction &&
            $g_side eq $side && $g_layer eq $layer &&
            [lindex $previous 0] ne "" && abs($index - [lindex $previous 0]) == 1} {
            lset groups end 4 [concat $g_pins [list [list $index $along $cx $cy]]]
            continue
        }
    }
    lappend groups [list $base $direction $side $layer [list [list $index $along $cx $cy]]]
}

set signal_rows {}
set signal_count 0
foreach group $groups {
    lassign $group base direction side layer members
    set count [llength $members]
    incr signal_count $count
    if {$count > 1} {
        set members [lsort -integer -index 0 $members]
    }
    set first [lindex $members 0]
    set last  [lindex $members end]

    if {[lindex $first 0] eq ""} {
        set label $base
    } elseif {$count == 1} {
        set label "$base\[[lindex $first 0]\]"
    } else {
        set label "$base\[[lindex $last 0]:[lindex $first 0]\]"
    }

    set axis [expr {$side in {west east {keep-out west}} ? "y" : "x"}]
    if {[string match keep-out* $side]} {
        set position "x [um [lindex $first 2]], y [um [lindex $first 3]]"
    } elseif {$count == 1} {
        set position "$axis [um [lindex $first 1]]"
    } else {
        set position "$axis [um [lindex $first 1]] to [um [lindex $last 1]]"
    }

    set pitch ""
    if {$count > 1} {
        set steps {}
        foreach a [lrange $members 0 end-1] b [lrange $members 1 end] {
            lappend steps [expr {abs([lindex $b 1] - [lindex $a 1])}]
        }
        set steps [lsort -unique -real $steps]
        set pitch uneven
        if {[llength $steps] == 1} {
            set pitch [um [lindex $steps 0]]
        }
    }
    lappend signal_rows [list $label $direction $side $layer $count $position $pitch]
}

set shape_rows {}
foreach key [lsort [dict keys $shapes]] {
    lassign $key side layer extent
    lappend shape_rows [list $side $layer [dict get $shapes $key] $extent]
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

set supply_rows {}
set supply_count 0
foreach key [lsort -index 0 [lsort -index 3 -integer [dict keys $supplies]]] {
    lassign $key net layer width y0 y1
    set centres [lsort -real [dict get $supplies $key]]
    set count [llength $centres]
    incr supply_count $count
    set steps {}
    foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
        lappend steps [expr {$b - $a}]
    }
    set steps [lsort -unique -real $steps]
    set pitch ""
    if {[llength $steps] == 1} {
        set pitch [um [lindex $steps 0]]
    } elseif {[llength $steps] > 1} {
        set pitch uneven
    }
    lappend supply_rows [list $net $layer $count [um $width] \
        "[um [lindex $centres 0]] to [um [lindex $centres end]]" $pitch "[um $y0] to [um $y1]"]
}
if {!$supply_count} {
    utl::error FLW 997 "$odb has no supply pins"
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

set rule [string repeat = 74]
set text ".. $rule
.. [file tail $output]
.. Outline and pins of the routed block, generated
.. $rule

.. Written by scripts/pin_table.tcl from $odb (run $run).
.. Run the script again on a new database instead of editing this file.

The outline of the routed database of run $run is given below, in um from
the die's lower left corner. The PLL keep-out is a routing obstruction on
[join [lsort -unique -dictionary $keepout_layers] {, }], and the placement
blockage adds its halo.

[rst_table {Item {Lower left (um)} {Upper right (um)} {Size (um)}} $outline_rows]

The $signal_count signal pins of run $run are listed below, the north edge
from west to east, then the west edge from south to north, then the PLL pins. A
bus is one row while its pins are adjacent with consecutive indices. A
position is the pin centre, taken along the edge for edge pins and given from
the lowest index to the highest.

[rst_table {Port Dir Side Layer Pins {Position (um)} {Pitch (um)}} $signal_rows]

The pin shapes of run $run are listed below by side and layer.

[rst_table {Side Layer Pins {Width x height (um)}} $shape_rows]

The $supply_count supply pins of run $run are the vertical straps of the top
mesh layer. They are listed below by net and by length, with the centre of
each strap.

[rst_table {Net Layer Straps {Width (um)} {Centre x (um)} {Pitch (um)} {Extent in y (um)}} $supply_rows]
"

set file [open $output w]
puts -nonewline $file $text
close $file
utl::info FLW 998 "$signal_count signal pins in [llength $signal_rows] rows and $supply_count supply straps written to $output"
