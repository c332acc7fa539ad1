# ============================================================================
# views.tcl
# Hand-off views of the routed block, one corner a session
# ============================================================================

set out    [expr {[info exists ::env(DPU_VIEWS)] ? $::env(DPU_VIEWS) : "build/views"}]
set corner [expr {[info exists ::env(DPU_CORNER)] ? $::env(DPU_CORNER) : "SS"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries of this corner only
# ----------------------------------------------------------------------------

# With several corners loaded the fast view takes the slow clock-to-output,
# so each corner's timing model comes from a session of its own.
foreach flavor {L R SL} {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${flavor}VT_${corner}_nldm_2*.lib*] {
        read_liberty $lib
    }
    foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavor}VT_${corner}_nldm_FAKE.lib] {
        read_liberty $lib
    }
}
foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeram_32x46} {
    read_liberty $lib_dir/$macro.lib
}

read_db build/flow/results/6_final.odb
read_spef build/flow/results/6_final.spef

# The timing model counts a port's driving cell into every arc through it,
# which would make the block look slower and its hold better than it is at
# the top. It is written from the constraints without the driving cell, with
# the built tree's latencies.
set source [open constraints/high.sdc]
set text [read $source]
close $source
set stripped [regsub -all -line {^set_driving_cell .*$} $text {}]
if {$stripped eq $text} {
    utl::error FLW 970 "constraints/high.sdc has no set_driving_cell line to leave out"
}
set views_sdc $out/views_high_$corner.sdc
set file [open $views_sdc w]
puts $file $stripped
close $file
set ::clock_tree_built 1
read_sdc $views_sdc

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name dpu_$corner $out/dpu_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef $out/dpu.lef
    write_verilog $out/dpu.v
    file copy -force build/flow/results/6_final.gds $out/dpu.gds
    file copy -force build/flow/results/6_final.spef $out/dpu.spef
    foreach mode {high low scan_shift} {
        file copy -force constraints/$mode.sdc $out/dpu_$mode.sdc
    }
}
