# ============================================================================
# layout_boxes.tcl
# Instance boxes of a database for the layout picture
# ============================================================================

read_db $::env(DPU_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set file  [open $::env(DPU_BOXES) w]

set die [$block getDieArea]
puts $file "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $file [format "blockage - %.3f %.3f %.3f %.3f" \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind   [expr {[$master isBlock] ? "macro" : "cell"}]
    set unit   [lindex [split [$inst getName] "/."] 0]
    set box    [$inst getBBox]
    puts $file [format "%s %s %.3f %.3f %.3f %.3f" $kind $unit \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $file
