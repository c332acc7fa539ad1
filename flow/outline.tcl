# ============================================================================
# outline.tcl
# Die and core outline fixed at RTL freeze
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

# The outline is the one fixed at RTL freeze, which the first synthesis gave
# at 52% starting utilization. Later RTL changes fill it further, up to the
# floorplan check's bound.
set margin          2.16
set width           191.70
set height          191.70
set keepout_side    42.0
set max_utilization 0.66

set keepout_in_core [expr {($keepout_side - $margin) ** 2}]
set free_area   [expr {$width * $height - $keepout_in_core}]
set utilization [expr {($cell_area + $macro_area) / $free_area}]
set die_width   [expr {$width + 2 * $margin}]
set die_height  [expr {$height + 2 * $margin}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $width $height $die_width $die_height [expr {100 * $utilization}]]
if {$utilization > $max_utilization} {
    utl::error FLW 981 [format "synthesized area fills %.1f%% of the fixed core" [expr {100 * $utilization}]]
}

set file [open $::env(DPU_BUILD)/outline.mk w]
puts $file [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
puts $file [format "export CORE_AREA = %.3f %.3f %.3f %.3f" \
    $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
close $file
