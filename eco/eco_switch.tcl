# ============================================================================
# eco_switch.tcl
# Switch combiner ECO on the release 1.0 routed database
# ============================================================================
#
# Run inside the flow's environment (make eco-stage). Reads the release
# database (copied as 6_0_release.odb) and the cell list that cell_patch.py
# wrote from the resynthesized copy (DPU_CELL_PATCH), and writes 6_1_fill.odb, from
# which the flow's report and GDS steps write 6_final.* in the ECO's folder.

source $::env(SCRIPTS_DIR)/load.tcl

load_design 6_0_release.odb 6_0_release.sdc
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc distance {inst point} {
    lassign [$inst getLocation] x y
    lassign $point px py
    return [expr {abs($x - $px) + abs($y - $py)}]
}

# ----------------------------------------------------------------------------
# Fillers out, release cells recorded
# ----------------------------------------------------------------------------

# Fillers come out before any edit and go back after the route, as in the
# main flow, where the router never sees them.
remove_fillers

set release_insts [llength [$block getInsts]]
set release_places {}
foreach inst [$block getInsts] {
    dict set release_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cell list
# ----------------------------------------------------------------------------

set cells {}
set connections {}
set reconnections {}
set source [open $::env(DPU_CELL_PATCH)]
foreach line [split [read $source] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch -- [lindex $line 0] {
        cell      { lappend cells [lrange $line 1 end] }
        conn      { lappend connections [lrange $line 1 end] }
        reconnect { lappend reconnections [lrange $line 1 end] }
        default   { utl::error FLW 980 "cell list: unknown line: $line" }
    }
}
close $source
if {![llength $cells]} {
    utl::error FLW 981 "cell list adds no cell"
}

# The switch's registers give the place of the new cells
set switch_path [file dirname [lindex $cells 0 0]]
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
    if {[string match "$switch_path/*\$_DFF*" [$inst getName]]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
if {!$count} {
    utl::error FLW 982 "no register of $switch_path in the release database"
}
set switch_point [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

# ----------------------------------------------------------------------------
# Nets that the list names in the release's terms
# ----------------------------------------------------------------------------

# A release cell that the flow cloned (the switch's clock inverters) is found
# under its name with a number appended; the clone nearest the new cell wins.
proc release_inst {name point} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        return $inst
    }
    set best "NULL"
    set best_distance 0
    foreach candidate [$block getInsts] {
        if {[regexp "^[regsub -all {[][$\\]} $name {\\&}]_\[0-9\]+\$" [$candidate getName]]} {
            set d [distance $candidate $point]
            if {$best eq "NULL" || $d < $best_distance} {
                set best $candidate
                set best_distance $d
            }
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 983 "release cell $name not in the database"
    }
    return $best
}

# A clock net that only feeds tree buffers leads to the leaf whose sink lies
# nearest the point
proc clock_leaf {net point} {
    set block [ord::get_db_block]
    set best_net $net
    set best_distance -1
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set buffers {}
        set sinks 0
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend buffers [$output getNet]
                    }
                }
            } else {
                incr sinks
                set d [distance $inst $point]
                if {$best_distance < 0 || $d < $best_distance} {
                    set best_distance $d
                    set best_net $current
                }
            }
        }
        lappend queue {*}$buffers
    }
    return $best_net
}

# A signal that the flow buffered is one net of its buffer tree; the net
# whose load lies nearest the point is taken
proc is_buffer {inst} {
    return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc buffered_net {net point} {
    set root $net
    while 1 {
        set driver ""
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} break
        set root [[$driver findITerm A] getNet]
    }
    set best_net $net
    set best_distance -1
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
                continue
            }
            set d [distance $inst $point]
            if {$best_distance < 0 || $d < $best_distance} {
                set best_distance $d
                set best_net $current
            }
        }
    }
    return $best_net
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set added {}
foreach cell $cells {
    lassign $cell name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 984 "no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 985 "$name is already in the release database"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$switch_point
    lappend added $inst
}

# Cells clocked from a tree root go beside that tree's leaf nearest the
# switch; the rest beside the switch's registers
set targets {}
set pclk_point ""
foreach connection $connections {
    lassign $connection name pin kind
    if {$kind eq "topnet"} {
        set root [$block findNet [lindex $connection 3]]
        if {$root eq "NULL"} {
            utl::error FLW 986 "net [lindex $connection 3] not in the release database"
        }
        set leaf [clock_leaf $root $switch_point]
        set nearest ""
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal]} continue
            if {$nearest eq "" || [distance [$iterm getInst] $switch_point] < [distance $nearest $switch_point]} {
                set nearest [$iterm getInst]
            }
        }
        set pclk_point [$nearest getLocation]
        dict set targets $name $pclk_point
    }
}

# A combinational cell goes where the cell that drives its input goes
set drivers {}
foreach connection $connections {
    lassign $connection name pin kind net_name
    if {$kind eq "new" && [[[$block findInst $name] findITerm $pin] isOutputSignal]} {
        dict set drivers $net_name $name
    }
}
foreach pass {1 2} {
    foreach connection $connections {
        lassign $connection name pin kind net_name
        set inst [$block findInst $name]
        if {[dict exists $targets $name] || [string match "*\$_DFF*" $name]} continue
        if {$kind eq "new" && [[$inst findITerm $pin] isInputSignal] && [dict exists $drivers $net_name]} {
            set driver [dict get $drivers $net_name]
            if {[dict exists $targets $driver]} {
                dict set targets $name [dict get $targets $driver]
            }
        }
    }
}
foreach inst $added {
    if {[dict exists $targets [$inst getName]]} {
        $inst setLocation {*}[dict get $targets [$inst getName]]
    }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set tie_high ""
set touched {}
foreach connection $connections {
    lassign $connection name pin kind
    set inst  [$block findInst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 987 "$name has no pin $pin"
    }
    set point [$inst getLocation]
    switch -- $kind {
        new {
            set net_name [lindex $connection 3]
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
            }
        }
        tie {
            if {[lindex $connection 3] ne "1"} {
                utl::error FLW 988 "only tie-high pins are expected: $connection"
            }
            if {$tie_high eq ""} {
                set tie_name "$switch_path/eco_tiehi"
                set tie_inst [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] $tie_name]
                $tie_inst setLocation {*}$switch_point
                lappend added $tie_inst
                set tie_high [odb::dbNet_create $block "$switch_path/eco_tie_high"]
                [$tie_inst findITerm H] connect $tie_high
            }
            set net $tie_high
        }
        driver {
            set driver [release_inst [lindex $connection 3] $point]
            set net [[$driver findITerm [lindex $connection 4]] getNet]
        }
        sink {
            set sink [lindex $connection 3]
            set slash [string last / $sink]
            set other [release_inst [string range $sink 0 [expr {$slash - 1}]] $point]
            set net [buffered_net [[$other findITerm [string range $sink [expr {$slash + 1}] end]] getNet] $point]
        }
        topnet {
            set net [clock_leaf [$block findNet [lindex $connection 3]] $point]
        }
        default {
            utl::error FLW 989 "cell list: unknown source $kind"
        }
    }
    if {$net eq "NULL"} {
        utl::error FLW 990 "no net for $name/$pin ($connection)"
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

foreach reconnection $reconnections {
    lassign $reconnection name pin net_name
    set iterm [[release_inst $name {0 0}] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
    }
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
    dict set touched $net_name 1
}

foreach inst $added {
    utl::info FLW 991 "added [$inst getName] [[$inst getMaster] getName]"
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# A new cell goes on a free site near its place over which as few M1 and M2
# wires of the release run as possible, so that few nets of the release
# must make way for its pins (the first trials rerouted 22 neighbouring
# nets for that).
set window [expr {round(8.0 * $dbu)}]
set places {}
foreach inst $added {
    lappend places [$inst getLocation]
}
proc in_window {x1 y1 x2 y2} {
    upvar places places window window
    foreach place $places {
        lassign $place px py
        if {$x1 < $px + 2 * $window && $x2 > $px - $window && $y1 < $py + 2 * $window && $y2 > $py - $window} {
            return 1
        }
    }
    return 0
}

# Wires on M1 and M2 run short, so only nets with a pin within 10 um of a
# window are read; reading every net's shapes takes too long in Tcl.
set reach [expr {$window + round(10.0 * $dbu)}]
proc near {x y} {
    upvar places places reach reach
    foreach place $places {
        lassign $place px py
        if {abs($x - $px) < $reach && abs($y - $py) < $reach} {
            return 1
        }
    }
    return 0
}
set nearby {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {![near $x $y]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nearby [$net getName] $net
        }
    }
}

# Wire shapes and cells by row, so that a site is tested against its own row
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_y [[$block getCoreArea] yMin]
set wires {}
set occupied {}
proc by_row {name x1 y1 x2 y2} {
    upvar $name table row_height row_height core_y core_y
    for {set row [expr {($y1 - $core_y) / $row_height}]} {$row * $row_height + $core_y < $y2} {incr row} {
        dict lappend table $row [list $x1 $x2 $y1 $y2]
    }
}

set spacing [expr {round(0.036 * $dbu)}]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [dict values $nearby] {
    if {[$net getWire] eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [$shape getBox]
            if {![$shape isVia] && [lsearch -exact {M1 M2} [[$shape getTechLayer] getName]] < 0} continue
            if {[$shape isVia] && [[[$shape getTechVia] getBottomLayer] getName] ne "M1"} continue
            if {![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
            by_row wires [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]
        }
    }
}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    set box [$inst getBBox]
    if {![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
    by_row occupied [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc crossings {name row x1 x2} {
    upvar $name table
    set count 0
    if {[dict exists $table $row]} {
        foreach box [dict get $table $row] {
            if {$x1 < [lindex $box 1] && $x2 > [lindex $box 0]} {
                incr count
            }
        }
    }
    return $count
}

# Each new cell takes the free site with the fewest M1 and M2 wires over
# it, and of those the nearest
foreach inst $added {
    lassign [$inst getLocation] tx ty
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    foreach row [$block getRows] {
        lassign [$row getOrigin] rx ry
        if {abs($ry - $ty) > $window || [[$row getSite] getHeight] != $height} continue
        set row_index [expr {($ry - $core_y) / $row_height}]
        set site_width [[$row getSite] getWidth]
        set row_end [expr {$rx + [$row getSiteCount] * $site_width}]
        set first [expr {max($rx, $tx - $window)}]
        set first [expr {$rx + (($first - $rx + $site_width - 1) / $site_width) * $site_width}]
        for {set x $first} {$x + $width <= min($row_end, $tx + $window)} {incr x $site_width} {
            set x2 [expr {$x + $width}]
            if {[crossings occupied $row_index $x $x2]} continue
            set cost [expr {[crossings wires $row_index $x $x2] * $dbu * 1000 + abs($x - $tx) + abs($ry - $ty)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $ry [$row getOrient]]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 974 "no free site near [$inst getName]"
    }
    lassign $best cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    by_row occupied $x $y [expr {$x + $width}] [expr {$y + $height}]
    utl::info FLW 973 [format "%s: %d M1 and M2 wire shapes over its site" [$inst getName] \
        [expr {int($cost / ($dbu * 1000))}]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every release cell is locked, so legalization moves only the new ones
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} {
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release_places $name] &&
        [dict get $release_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        utl::warn FLW 992 "release cell $name moved"
        incr moved
    }
}
if {$moved} {
    utl::error FLW 993 "$moved release cells moved in legalization"
}
foreach inst $added {
    if {![$inst isPlaced]} {
        utl::error FLW 994 "[$inst getName] is not placed"
    }
    lassign [$inst getLocation] x y
    utl::info FLW 995 [format "placed %s at %.3f %.3f um" [$inst getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
global_connect

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires. The detailed router
# keeps every net that has wires in its first three passes and routes the
# rest.
set rerouted {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted $name
    utl::info FLW 996 "route again: $name ([$net getSigType], [llength [$net getITerms]] pins)"
}
utl::info FLW 997 "[expr {[llength [$block getInsts]] - $release_insts}] cells added, [llength $rerouted] nets to route again"
global_route -end_incremental

# The clock tree's trunk nets carry a non-default rule of double spacing,
# which the main route tapers to the default rule at each pin (TAPER in the
# wires). The router's reader skips those taper marks, so read back from
# the database the tapered pin segments break the double spacing against
# the rails and the pins beside them, and the router cannot repair wires
# that it did not lay: on the first trial 180 of the 222 markers left after
# two passes were on such nets, none of them touched by the ECO. Taking the
# rule off the nets cleared them (second trial: no marker after three
# passes), but the router then wrote those 72 nets back with every segment
# tapered. The rules themselves are therefore relaxed to the default
# spacing for this route and restored after it, which leaves the nets and
# their rule assignment alone.
set tech [ord::get_db_tech]
set relaxed {}
foreach rule [$block getNonDefaultRules] {
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} continue
        lappend relaxed [list $layer_rule [$layer_rule getSpacing]]
        $layer_rule setSpacing [$layer getSpacing]
    }
}
utl::info FLW 975 "[llength $relaxed] layer rules of [llength [$block getNonDefaultRules]] non-default rules relaxed to the default spacing for the route"

# The router also writes back the nets with a rule that lie where it
# works, with the taper marks of their pin segments dropped, although it
# does not move them (third trial: 50 such nets, each with the same shapes
# as before). Each such net's wires are kept in its global-wire slot, which
# the router does not read, and put back after the route once the router's
# shapes are found equal to them.
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via [$via getName] [$box xMin] [$box yMin]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort -unique $shapes]
}

set kept {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
    [odb::dbWire_create $net 1] append [$net getWire]
    dict set kept [$net getName] [wire_shapes [$net getWire]]
}
utl::info FLW 972 "[dict size $kept] nets with a rule kept aside for the route"

set report_file $::env(REPORTS_DIR)/6_0_eco_switch_drc.rpt
detailed_route -output_drc $report_file -droute_end_iter $::env(DPU_ECO_ROUTE_ITER) \
    -drc_report_iter_step 1 -verbose 1

foreach entry $relaxed {
    lassign $entry layer_rule spacing
    $layer_rule setSpacing $spacing
}

set moved_nets {}
dict for {name shapes} $kept {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" || [wire_shapes [$net getWire]] ne $shapes} {
        lappend moved_nets $name
        continue
    }
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append [$net getGlobalWire]
    odb::dbWire_destroy [$net getGlobalWire]
}
if {[llength $moved_nets]} {
    utl::error FLW 971 "the route moved [llength $moved_nets] nets with a non-default rule: [lrange $moved_nets 0 9]"
}

set report [open $report_file]
set violations [regexp -all {violation type:} [read $report]]
close $report
if {$violations} {
    utl::error FLW 998 "detailed_route left $violations violations ($report_file)"
}

filler_placement $::env(FILL_CELLS)
global_connect

# Every signal net with two pins or more has wires, and every cell is placed
set unwired {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unwired [$net getName]
    }
}
if {[llength $unwired]} {
    utl::error FLW 999 "[llength $unwired] nets without wires: [lrange $unwired 0 9]"
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        utl::error FLW 979 "[$inst getName] is not placed"
    }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
