# ============================================================================
# views.tcl
# Hand-off views of the routed block, one corner a session
# ============================================================================

set result_dir [expr {[info exists ::env(DPU_RESULTS)] ? $::env(DPU_RESULTS) : "build/flow/results"}]
set stage      [expr {[info exists ::env(DPU_STAGE)] ? $::env(DPU_STAGE) : "6_final"}]
set out        [expr {[info exists ::env(DPU_VIEWS)] ? $::env(DPU_VIEWS) : "build/views"}]
set corner     [expr {[info exists ::env(DPU_CORNER)] ? $::env(DPU_CORNER) : "SS"}]
set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM

if {$corner ni {SS FF}} {
    utl::error FLW 971 "corner must be SS or FF, not $corner"
}
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries of this corner only
# ----------------------------------------------------------------------------

# With several corners loaded the fast view takes the slow clock-to-output,
# so each corner's timing model comes from a session of its own. The files
# are named in full because the kit holds a second SIMPLE RVT FF file.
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

read_db $result_dir/$stage.odb
utl::info FLW 972 "views of $result_dir/$stage.odb at $corner"

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The platform's rules hold one process corner, so the SS and FF files carry
# the same parasitics. Each is still extracted in its own corner's session.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/dpu_$corner.spef
# Extraction leaves a total-capacitance report in the working directory
file delete -force dpu.totCap
read_spef $out/dpu_$corner.spef

# ----------------------------------------------------------------------------
# Model constraints
# ----------------------------------------------------------------------------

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
set model_sdc $out/views_high_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file $stripped
close $file

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set model_file $out/dpu_$corner.lib
write_timing_model -library_name dpu_$corner -cell_name dpu $model_file

# Supply pins
# write_timing_model lists the supply ports as signal inputs, which a timing
# run at the top would take for unconstrained data pins. They are rewritten
# as pg_pin groups at the corner's voltage.
set source [open $model_file]
set model [read $source]
close $source
if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+);} $model -> voltage]} {
    utl::error FLW 974 "$model_file has no nom_voltage"
}

set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
    switch [$bterm getSigType] {
        POWER   { set type primary_power;  set level $voltage }
        GROUND  { set type primary_ground; set level 0.0 }
        default { continue }
    }
    set name [$bterm getName]
    set plain "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set group "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
    if {![regsub $plain $model $group model]} {
        utl::error FLW 975 "supply $name is not a plain input pin of $model_file"
    }
    append voltage_maps "  voltage_map ($name, $level);\n"
}
if {$voltage_maps eq ""} {
    utl::error FLW 976 "the database has no supply ports"
}
regsub {\n(\s*nom_voltage[^\n]*\n)} $model "\n\\1$voltage_maps" model

set file [open $model_file w]
puts -nonewline $file $model
close $file

# ----------------------------------------------------------------------------
# Corner-free views
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
    write_abstract_lef $out/dpu.lef

    # Fill, tap and decap cells carry no signal pin and stay out of the netlist
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals == 0} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/dpu.v

    file copy -force $result_dir/$stage.gds $out/dpu.gds
    foreach mode {high low scan_shift} {
        file copy -force constraints/$mode.sdc $out/dpu_$mode.sdc
    }
}

utl::info FLW 973 "wrote the $corner views to $out"
