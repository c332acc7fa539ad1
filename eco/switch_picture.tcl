# ============================================================================
# switch_picture.tcl
# Zoom on the clock switch of the ECO database
# ============================================================================

# Run with openroad -gui (QT_QPA_PLATFORM=offscreen when headless). The
# ECO's new cells are selected, so they show highlighted.

set database [expr {[info exists ::env(DPU_ODB)] ? $::env(DPU_ODB) : "build/eco/flow/results/6_final.odb"}]
set picture  [expr {[info exists ::env(DPU_PICTURE)] ? $::env(DPU_PICTURE) : "build/eco/switch_zoom.png"}]

read_db $database

gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Cells and the ECO's own nets only: the release's wires would hide them
gui::set_display_controls "Shape Types/Routing/*" visible false
foreach pattern {u_clk_pipe/u_switch/force_* u_clk_pipe/u_switch/u_force_* u_clk_pipe/u_switch/eco*} {
    select -type Inst -name $pattern -highlight 0
}
select -type Net -name u_clk_pipe/u_switch/eco_* -highlight 1

# The switch, 22 um square
save_image -area {136 34 158 56} -resolution 0.022 $picture
