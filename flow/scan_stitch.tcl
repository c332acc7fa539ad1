# ============================================================================
# scan_stitch.tcl
# Scan chains by clock tree and location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set chain_count 16
set row_height  5.4

# ----------------------------------------------------------------------------
# Clock tree of each scan flop
# ----------------------------------------------------------------------------

# Each tree starts at the scan clock mux of its root unit. A clock net is
# traced back through clock gates and buffers to one of them.
global root_tree
set root_tree {
    u_clk_pipe/u_scan_mux/u_mux   pipe_clk
    u_clk_fabric/u_scan_mux/u_mux fclk
    u_clk_apb/u_scan_mux/u_mux    pclk
}

proc clock_tree {net} {
    global root_tree
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[dict exists $root_tree $name]} {
            return [dict get $root_tree $name]
        }
        set next NULL
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] $inst
    }
}

set tree_of_net {}
set units {}
foreach tree {pipe_clk fclk pclk} {
    dict set units $tree {}
}

# ----------------------------------------------------------------------------
# Shift units
# ----------------------------------------------------------------------------

# A synchronizer's first stage is stitched directly ahead of its second, so
# that in shift it feeds nothing but the second stage and no chain ends on it.
set first_stages {}
dict for {name inst} $flops {
    if {[regexp {^(.*)/stage2(.*)$} $name -> prefix suffix] &&
        [dict exists $flops $prefix/stage1$suffix]} {
        dict set first_stages $prefix/stage1$suffix $name
    }
}

dict for {name inst} $flops {
    if {[dict exists $first_stages $name]} continue
    set members [list $inst]
    if {[regexp {^(.*)/stage2(.*)$} $name -> prefix suffix] &&
        [dict exists $flops $prefix/stage1$suffix]} {
        set members [list [dict get $flops $prefix/stage1$suffix] $inst]
    }

    set clock_net [[$inst findITerm CLK] getNet]
    set clock_name [$clock_net getName]
    if {![dict exists $tree_of_net $clock_name]} {
        dict set tree_of_net $clock_name [clock_tree $clock_net]
    }
    set tree [dict get $tree_of_net $clock_name]
    if {$tree eq ""} {
        utl::error FLW 920 "scan flop $name: clock $clock_name reaches no clock root"
    }
    foreach member $members {
        set member_net [[$member findITerm CLK] getNet]
        if {$member_net ne $clock_net} {
            utl::error FLW 921 "synchronizer [$member getName] is not on the clock of $name"
        }
    }
    dict lappend units $tree [list {*}[location $inst] $members]
}

# ----------------------------------------------------------------------------
# Chains per tree
# ----------------------------------------------------------------------------

# Every chain stays inside one tree, so no chain needs a lockup latch. Each
# tree starts with one chain, and the rest go one at a time to the tree with
# the longest chains.
proc flop_count {tree_units} {
    set count 0
    foreach unit $tree_units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}

set chains_of {}
set flops_of  {}
foreach tree {pipe_clk fclk pclk} {
    dict set flops_of  $tree [flop_count [dict get $units $tree]]
    dict set chains_of $tree 1
}
for {set i 3} {$i < $chain_count} {incr i} {
    set longest ""
    set longest_length -1
    foreach tree {pipe_clk fclk pclk} {
        set current [expr {double([dict get $flops_of $tree]) / [dict get $chains_of $tree]}]
        if {$current > $longest_length} {
            set longest $tree
            set longest_length $current
        }
    }
    dict incr chains_of $longest
}

# A tree's units are cut into horizontal bands of equal flop count, one for
# each chain, and each band is walked in rows of alternating direction.
set bands {}
foreach tree {pipe_clk fclk pclk} {
    set sorted [lsort -real -index 1 [dict get $units $tree]]
    set count  [dict get $chains_of $tree]
    set total  [dict get $flops_of $tree]
    set taken  0
    set band   {}
    set index  1
    foreach unit $sorted {
        lappend band $unit
        incr taken [llength [lindex $unit 2]]
        if {$index < $count && $taken >= round(double($total) * $index / $count)} {
            lappend bands [list $tree $band]
            set band {}
            incr index
        }
    }
    lappend bands [list $tree $band]
}

proc band_order {band row_height} {
    set y0 [lindex [lsort -real -index 1 $band] 0 1]
    set rows {}
    foreach unit $band {
        dict lappend rows [expr {int(([lindex $unit 1] - $y0) / $row_height)}] $unit
    }
    set ordered {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        if {$forward} {
            lappend ordered {*}[lsort -real -index 0 [dict get $rows $row]]
        } else {
            lappend ordered {*}[lsort -real -decreasing -index 0 [dict get $rows $row]]
        }
        set forward [expr {!$forward}]
    }
    return $ordered
}

# Chains are numbered from the south, as the scan pins are.
set band_y {}
foreach band $bands {
    set sum 0.0
    foreach unit [lindex $band 1] {
        set sum [expr {$sum + [lindex $unit 1]}]
    }
    lappend band_y [list [expr {$sum / max(1, [llength [lindex $band 1]])}] $band]
}
set bands {}
foreach entry [lsort -real -index 0 $band_y] {
    lappend bands [lindex $entry 1]
}

proc port_y {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set y 0
    foreach bpin [$bterm getBPins] {
        set y [[$bpin getBBox] yMin]
    }
    return $y
}
set chain_indices {}
for {set i 0} {$i < $chain_count} {incr i} {
    lappend chain_indices [list $i [port_y "scan_in\[$i\]"]]
}
set chain_indices [lsort -integer -index 1 $chain_indices]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# SDFH has only QN, so every flop inverts the shifted bit. A chain of odd
# length delivers the complement of what entered it.
proc output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $output connect $net
    }
    return $net
}

set report_lines {}
foreach band $bands chain_entry $chain_indices {
    lassign $band tree band_units
    set chain [lindex $chain_entry 0]

    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $net
    }

    set length 0
    foreach unit [band_order $band_units $row_height] {
        foreach inst [lindex $unit 2] {
            set shift_input [$inst findITerm SI]
            $shift_input disconnect
            $shift_input connect $net
            set net [output_net $inst]
            incr length
        }
    }

    # The RTL ties every scan output low until the chains exist.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$output getNet]
    $output disconnect
    if {$tie_net ne "NULL"} {
        foreach iterm [$tie_net getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
    }
    $output connect $net

    lappend report_lines [format "%-6d %-9s %6d %8d %9s" $chain $tree $length 0 \
        [expr {$length % 2 ? "inverted" : "true"}]]
}

# ----------------------------------------------------------------------------
# Port buffers of the chain ends
# ----------------------------------------------------------------------------

# The flow buffers ports before global placement, when the chain ends are not
# yet connected, so each scan_in and scan_out port gets its buffer here, at
# the pin, ahead of the resizer's repair. A chain then meets no logic at a
# port, and its first and last flops see a buffer's drive and load.
proc buffer_port {name} {
    set block  [ord::get_db_block]
    set bterm  [$block findBTerm $name]
    set net    [$bterm getNet]
    if {$net eq "NULL"} {
        utl::error FLW 937 "port $name is not connected"
    }
    regsub -all {[^A-Za-z0-9]+} $name _ base
    set base   [string trimright $base _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] dft_port_$base]
    set inner  [odb::dbNet_create $block dft_port_${base}_net]

    # At the pin, pulled into the core; legalization finds the row.
    set pin  [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$pin yMin] + [$pin yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    buffer_port "scan_in\[$chain\]"
    buffer_port "scan_out\[$chain\]"
}
utl::info FLW 938 "[expr {2 * $chain_count}] scan ports buffered at their pins"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set total 0
foreach line $report_lines {
    incr total [lindex $line 2]
}
if {$total != [dict size $flops]} {
    utl::error FLW 922 "stitched $total of [dict size $flops] scan flops"
}

set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file "scan chains: $chain_count, scan flops: $total, lockup latches: 0"
puts $file [format "%-6s %-9s %6s %8s %9s" chain clock length lockups output]
foreach line [lsort -integer -index 0 $report_lines] {
    puts $file $line
}
close $file

utl::info FLW 923 "scan chains: $chain_count chains over $total flops, [dict size $first_stages] synchronizer pairs kept adjacent"
