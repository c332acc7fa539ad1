# ============================================================================
# write_sdf.tcl
# SDF of the routed database at one corner
# ============================================================================

set result_dir [expr {[info exists ::env(DPU_RESULTS)] ? $::env(DPU_RESULTS) : "build/flow/results"}]
set corner     [expr {[info exists ::env(DPU_CORNER)] ? $::env(DPU_CORNER) : "SS"}]
set sdf_file   [expr {[info exists ::env(DPU_SDF)] ? $::env(DPU_SDF) : "build/switch-netlist/dpu_$corner.sdf"}]
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------

# One corner per session: with two loaded, OpenSTA mixes their delays. The
# files are the platform's WC and BC lists, named in full because the kit
# also holds a second SIMPLE RVT FF file under the same library name.
if {$corner ni {SS FF}} {
    error "corner must be SS or FF, not $corner"
}
foreach flavor {L R SL} {
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                     OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                     SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $pattern ${flavor}VT $corner]
    }
}
foreach macro {fakeram7_256x32 fakeregfile_64x64 fakeram_32x46} {
    read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------

read_db   $result_dir/6_final.odb
read_spef $result_dir/6_final.spef
read_sdc  constraints/high.sdc
set_propagated_clock [all_clocks]

# The SDF serves a simulation of both sources through the switch, at nominal
# delay. The high-mode tie on the OR's pll_b input and the variation derates
# are therefore taken back.
unset_case_analysis [get_pins u_clk_pipe/u_switch/u_or/B]
unset_timing_derate

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

file mkdir [file dirname $sdf_file]
write_sdf -digits 3 -no_timestamp -no_version $sdf_file
puts "wrote $sdf_file ($corner)"
