# ============================================================================
# check_views.tcl
# Hand-off views read back, compared and timed
# ============================================================================

set views    [expr {[info exists ::env(DPU_VIEWS)] ? $::env(DPU_VIEWS) : "build/views"}]
set damage   [expr {[info exists ::env(DPU_VIEWS_BAD)] ? $::env(DPU_VIEWS_BAD) : ""}]
set platform $::env(FLOW_HOME)/platforms/asap7
set scratch  $views/check
set failures 0

proc verdict {passed line} {
    if {$passed} {
        puts "ok    $line"
    } else {
        puts "FAIL  $line"
        incr ::failures
    }
}

proc finish {} {
    global failures damage
    if {$damage eq ""} {
        puts [expr {$failures ? "VIEWS FAIL" : "VIEWS PASS"}]
        exit [expr {$failures ? 1 : 0}]
    }
    if {$failures} {
        puts "VIEWS FAIL"
        puts "check_views: the damaged $damage copy was rejected, as it must be"
        exit 0
    }
    puts "VIEWS PASS"
    puts "check_views: the damaged $damage copy passed"
    exit 1
}

# Differences between two {bit direction} dicts, at most five shown
proc compare_pins {label reference found} {
    set missing {}
    set extra {}
    set turned {}
    dict for {bit direction} $reference {
        if {![dict exists $found $bit]} {
            lappend missing $bit
        } elseif {[dict get $found $bit] ne $direction} {
            lappend turned "$bit [dict get $found $bit]"
        }
    }
    dict for {bit direction} $found {
        if {![dict exists $reference $bit]} {
            lappend extra $bit
        }
    }
    set line "$label: [dict size $found] signal pins against [dict size $reference] netlist port bits"
    foreach {list text} [list $missing missing $extra extra $turned "wrong direction"] {
        if {[llength $list]} {
            append line ", [llength $list] $text ([join [lrange $list 0 4] {, }])"
        }
    }
    verdict [expr {![llength $missing] && ![llength $extra] && ![llength $turned]}] $line
}

# Timing groups of a model as "related -> pin type", read from its text
# because OpenSTA's arc set objects crash on the clock tree path groups
proc model_arcs {path} {
    set source [open $path]
    set pin ""
    set related ""
    set arcs {}
    while {[gets $source line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> name]} {
            set related $name
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            lappend arcs "$related -> $pin $type"
        }
    }
    close $source
    return [lsort $arcs]
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

set lef_file $views/dpu.lef
set lib_file(SS) $views/dpu_SS.lib
set lib_file(FF) $views/dpu_FF.lib
set netlist_file $views/dpu.v

set absent 0
foreach name {dpu.gds dpu.lef dpu.v dpu_SS.lib dpu_FF.lib dpu_SS.spef dpu_FF.spef
              dpu_high.sdc dpu_low.sdc dpu_scan_shift.sdc} {
    set path $views/$name
    set present [expr {[file isfile $path] && [file size $path] > 0}]
    if {!$present} {
        verdict 0 "$name: missing or empty"
        incr absent
    }
}
if {$absent} {
    finish
}
verdict 1 "all ten views present in $views"

file mkdir $scratch

# ----------------------------------------------------------------------------
# Damaged copy
# ----------------------------------------------------------------------------

# lef: the irq pin is taken out of a copy of the abstract.
# lib: the clock-to-output arc of axi_arvalid is taken out of a copy of the
# SS model.
switch $damage {
    "" {}
    lef {
        set source [open $lef_file]
        set text [read $source]
        close $source
        if {![regsub {\n  PIN irq\n.*?\n  END irq\n} $text "\n" text]} {
            utl::error FLW 990 "the LEF has no irq pin to take out"
        }
        set lef_file $scratch/bad_dpu.lef
        set file [open $lef_file w]
        puts -nonewline $file $text
        close $file
    }
    lib {
        set source [open $lib_file(SS)]
        set lines [split [read $source] "\n"]
        close $source
        set start [lsearch -exact $lines "    pin(\"axi_arvalid\") \{"]
        set first [lsearch -start [expr {max($start, 0)}] -exact $lines "      timing() \{"]
        if {$start < 0 || $first < 0} {
            utl::error FLW 991 "the SS model has no axi_arvalid arc to take out"
        }
        set depth 0
        for {set last $first} {$last < [llength $lines]} {incr last} {
            set line [lindex $lines $last]
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth == 0} {
                break
            }
        }
        set lib_file(SS) $scratch/bad_dpu_SS.lib
        set file [open $lib_file(SS) w]
        puts -nonewline $file [join [lreplace $lines $first $last] "\n"]
        close $file
    }
    default {
        utl::error FLW 992 "DPU_VIEWS_BAD must be lef or lib, not $damage"
    }
}
if {$damage ne ""} {
    puts "damaged copy: [expr {$damage eq "lef" ? $lef_file : $lib_file(SS)}]"
}

# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------

# The top module's header, as write_verilog lays it out: the port list, then
# one declaration a line. Anything else before the first wire or instance is
# an error rather than skipped.
set netlist {}
set order {}
set declared {}
set ranges {}
set unparsed {}
set source [open $netlist_file]
set header ""
set names ""
while {[gets $source line] >= 0} {
    append header $line
    if {[string match {*);*} $line]} {
        break
    }
}
if {![regexp {^module dpu \(([^)]*)\);} $header -> names]} {
    lappend unparsed "module header"
}
foreach name [split $names ,] {
    lappend order [string trim $name]
}
while {[gets $source line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^\s*(input|output|inout)\s} $line]} {
        break
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*);\s*$} \
            $line -> direction msb lsb name]} {
        lappend unparsed [string trim $line]
        continue
    }
    lappend declared $name
    if {$msb eq ""} {
        dict set netlist $name $direction
        dict set ranges $name [list $direction ""]
    } else {
        dict set ranges $name [list $direction "\[$msb:$lsb\] "]
        set low [expr {min($msb, $lsb)}]
        set high [expr {max($msb, $lsb)}]
        for {set bit $low} {$bit <= $high} {incr bit} {
            dict set netlist $name\[$bit\] $direction
        }
    }
}
close $source

verdict [expr {![llength $unparsed]}] \
    "netlist: [llength $order] ports, [dict size $netlist] bits[expr {[llength $unparsed] ? ", unparsed: [join [lrange $unparsed 0 2] {; }]" : ""}]"
verdict [expr {[lsort $order] eq [lsort $declared]}] "netlist: every port in the module list is declared once"

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $lef_file} message]} {
    verdict 0 "LEF: unreadable ($message)"
    finish
}

set master [[ord::get_db] findMaster dpu]
set lef_pins {}
set lef_supplies {}
if {$master eq "NULL" || $master eq ""} {
    verdict 0 "LEF: no macro dpu in $lef_file"
} else {
    foreach mterm [$master getMTerms] {
        set use [$mterm getSigType]
        if {$use in {POWER GROUND}} {
            dict set lef_supplies [$mterm getName] $use
        } else {
            dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
        }
    }
    compare_pins "LEF" $netlist $lef_pins
    set supplies [lsort [dict values $lef_supplies]]
    verdict [expr {"POWER" in $supplies && "GROUND" in $supplies}] \
        "LEF: supply pins [join [dict keys $lef_supplies] {, }]"
}

# ----------------------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------------------

define_corners ss ff
foreach corner {SS FF} {
    if {[catch {read_liberty -corner [string tolower $corner] $lib_file($corner)} message]} {
        verdict 0 "Liberty $corner: unreadable ($message)"
        finish
    }
}

foreach corner {SS FF} {
    set library [sta::find_liberty dpu_$corner]
    set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell dpu]}]
    if {$cell eq "NULL"} {
        verdict 0 "Liberty $corner: no cell dpu in library dpu_$corner"
        continue
    }
    set lib_pins {}
    set lib_supplies {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_pwr_gnd]} {
            lappend lib_supplies [get_name $port]
            continue
        }
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set lib_pins [get_name $member] [get_property $member direction]
            }
            $members finish
        } else {
            dict set lib_pins [get_name $port] [get_property $port direction]
        }
    }
    $ports finish
    compare_pins "Liberty $corner" $netlist $lib_pins
    verdict [expr {[lsort $lib_supplies] eq [lsort [dict keys $lef_supplies]]}] \
        "Liberty $corner: supply pins [join $lib_supplies {, }] as pg_pin, as in the LEF"

    set arcs($corner) [model_arcs $lib_file($corner)]
}

# Both corners must model the same arcs
if {[info exists arcs(SS)] && [info exists arcs(FF)]} {
    set differ {}
    foreach arc [concat $arcs(SS) $arcs(FF)] {
        if {($arc in $arcs(SS)) != ($arc in $arcs(FF))} {
            lappend differ $arc
        }
    }
    set line "Liberty arcs: [llength $arcs(SS)] at SS, [llength $arcs(FF)] at FF"
    if {[llength $differ]} {
        append line ", [llength $differ] in one corner only ([join [lrange $differ 0 2] {, }])"
    }
    verdict [expr {[llength $arcs(SS)] > 0 && ![llength $differ]}] $line
}

# ----------------------------------------------------------------------------
# SPEF ports
# ----------------------------------------------------------------------------

foreach corner {SS FF} {
    set spef_pins {}
    set design ""
    set source [open $views/dpu_$corner.spef]
    while {[gets $source line] >= 0} {
        if {[regexp {^\*DESIGN "([^"]+)"} $line -> name]} {
            set design $name
        }
        if {$line eq "*PORTS"} {
            break
        }
    }
    while {[gets $source line] >= 0 && [regexp {^(\S+) ([IOB])\M} $line -> name direction]} {
        dict set spef_pins $name [dict get {I input O output B inout} $direction]
    }
    close $source
    verdict [expr {$design eq "dpu"}] "SPEF $corner: design \"$design\""
    compare_pins "SPEF $corner" $netlist $spef_pins
}

# ----------------------------------------------------------------------------
# GDS and SDC
# ----------------------------------------------------------------------------

# A stream file opens with a six-byte HEADER record (length 6, type 0x0002)
set source [open $views/dpu.gds rb]
binary scan [read $source 4] H8 record
close $source
verdict [expr {$record eq "00060002"}] "GDS: stream header $record"

foreach mode {high low scan_shift} {
    set source [open $views/dpu_$mode.sdc]
    set clocks [regexp -all -line {^create_clock } [read $source]]
    close $source
    verdict [expr {$clocks > 0}] "SDC $mode: $clocks clocks created"
}

# ----------------------------------------------------------------------------
# Paths through the model
# ----------------------------------------------------------------------------

# A wrapper holds one instance of the model with every port brought out, and
# two fclk paths are timed at each corner: the clock-to-output of axi_arvalid
# and the setup of axi_rdata[0].
set declarations {}
set connections {}
dict for {name declaration} $ranges {
    lassign $declaration direction range
    lappend declarations "    $direction $range$name;"
    lappend connections "        .$name\($name\)"
}
set wrapper_file $scratch/dpu_wrapper.v
set file [open $wrapper_file w]
puts $file "module dpu_wrapper ([join [dict keys $ranges] {, }]);"
puts $file [join $declarations "\n"]
puts $file "    dpu u_dpu ("
puts $file [join $connections ",\n"]
puts $file "    );"
puts $file "endmodule"
close $file

if {[catch {read_verilog $wrapper_file; link_design dpu_wrapper} message]} {
    verdict 0 "wrapper: no link of the model ($message)"
    finish
}

# The clock is propagated, so the arcs keep the block's own tree. An ideal
# clock makes OpenSTA take the tree out again, and at every corner it takes
# the first corner's tree.
create_clock -name fclk -period 1250.0 [get_ports fclk]
set_propagated_clock [get_clocks fclk]
set_input_delay  0.0 -clock fclk [get_ports {axi_rdata[0]}]
set_output_delay 0.0 -clock fclk [get_ports axi_arvalid]

foreach corner {ss ff} {
    set ends [find_timing_paths -corner $corner -path_delay max -to [get_ports axi_arvalid]]
    if {[llength $ends] == 0} {
        verdict 0 "[string toupper $corner] fclk to axi_arvalid: no path"
        set clock_to_output($corner) 0
    } else {
        set delay [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
        set clock_to_output($corner) $delay
        verdict [expr {$delay > 0.0}] [format "%s fclk to axi_arvalid: clock-to-output %.1f ps" \
            [string toupper $corner] $delay]
    }

    set ends [find_timing_paths -corner $corner -path_delay max -from [get_ports {axi_rdata[0]}]]
    if {[llength $ends] == 0 || ![[lindex $ends 0] is_check]} {
        verdict 0 "[string toupper $corner] axi_rdata\[0\] to fclk: no setup check"
    } else {
        set end [lindex $ends 0]
        verdict 1 [format "%s axi_rdata\[0\] to fclk: setup %.1f ps at %s" [string toupper $corner] \
            [sta::time_sta_ui [$end margin]] [get_full_name [[$end path] pin]]]
    }
}

# The fast model must be faster, or it was written with the slow libraries
verdict [expr {$clock_to_output(ff) > 0.0 && $clock_to_output(ff) < $clock_to_output(ss)}] \
    [format "FF clock-to-output %.1f ps below SS %.1f ps" $clock_to_output(ff) $clock_to_output(ss)]

finish
