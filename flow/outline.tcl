# ============================================================================
# outline.tcl
# Die and core outline from the synthesized area
# ============================================================================

read_db $::env(DPU_BUILD)/results/1_synth.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# Utilization counts the core less the PLL keep-out and its halo.
set utilization   0.52
set keepout_side  42.0
set margin        2.16
set min_width     162.0
set max_aspect    1.2
set row_pitch     0.54

set free_area [expr {($cell_area + $macro_area) / $utilization}]
set keepout_in_core [expr {($keepout_side - $margin) ** 2}]
set core_area [expr {$free_area + $keepout_in_core}]

# The north band holds five regfile pairs side by side, which sets a
# least width.
set width  [expr {max(sqrt($core_area), $min_width)}]
set width  [expr {ceil($width / $row_pitch) * $row_pitch}]
set height [expr {ceil($core_area / $width / $row_pitch) * $row_pitch}]
if {$width / $height > $max_aspect} {
    set height [expr {ceil($width / $max_aspect / $row_pitch) * $row_pitch}]
}

set die_width  [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $width $height $die_width $die_height]

set file [open $::env(DPU_BUILD)/outline.mk w]
puts $file [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
puts $file [format "export CORE_AREA = %.3f %.3f %.3f %.3f" \
    $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
close $file
