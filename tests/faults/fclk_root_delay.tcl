# ============================================================================
# fclk_root_delay.tcl
# Routed database with a buffer chain after the fclk root
# ============================================================================

# deliberate test bug: eight RVT buffers are put between the fclk root mux
# and the tree it drives, which adds well over 100 ps of insertion at SS.

set routed    build/flow/results/6_final.odb
set faulty    build/flow/results/6_final_fault.odb
set stages    8
set cell_name BUFx2_ASAP7_75t_R

read_db $routed
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Root mux and its net
# ----------------------------------------------------------------------------

set root [$block findInst u_clk_fabric/u_scan_mux/u_mux]
if {$root eq "NULL"} {
    utl::error FLW 960 "no fclk root mux u_clk_fabric/u_scan_mux/u_mux"
}
set root_output [$root findITerm Y]
set tree_net [$root_output getNet]
set master [[ord::get_db] findMaster $cell_name]
lassign [$root getLocation] x y

# ----------------------------------------------------------------------------
# Buffer chain
# ----------------------------------------------------------------------------

$root_output disconnect
set net [odb::dbNet_create $block fault_fclk_root_0]
$net setSigType CLOCK
$root_output connect $net

for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master fault_fclk_root_buffer_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    if {$stage < $stages} {
        set net [odb::dbNet_create $block fault_fclk_root_$stage]
        $net setSigType CLOCK
    } else {
        set net $tree_net
    }
    [$buffer findITerm Y] connect $net
}
utl::info FLW 961 "$stages x $cell_name between [$root getName] and [$tree_net getName]"

# Written beside the original and renamed over it, so a hard-linked copy of
# the database is never written through.
write_db $faulty
file rename -force $faulty $routed
