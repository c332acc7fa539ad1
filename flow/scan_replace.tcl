# ============================================================================
# scan_replace.tcl
# Swap functional flops for scan flops
# ============================================================================

# The kit's scan_replace crashes on this platform, so the flops are swapped
# here. SDFH keeps DFFHQN's inverted output, so the functional logic is
# unchanged and only the shift data inverts from flop to flop. Until the
# chains are stitched, each scan input takes its own flop's output.

set block     [ord::get_db_block]
set db        [ord::get_db]
set scan_en   [$block findNet scan_en]
set swapped   0
set kept      0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size flavor]} continue
    # The switch's pclk flops that sample pipe_rst_n form a three-stage
    # synchronizer. They stay off the chains like the switch's other flops,
    # because the stitch keeps only stage1 and stage2 pairs adjacent, and a
    # scan load on a middle stage would break the synchronizer in shift.
    if {[string match u_clk_pipe/u_switch/* [$inst getName]]} continue

    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    set name   [$inst getName]
    set data   [[$inst findITerm D] getNet]
    set clock  [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    [$scan_inst findITerm D]   connect $data
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm QN]  connect $output
    [$scan_inst findITerm SE]  connect $scan_en
    [$scan_inst findITerm SI]  connect $output
    incr swapped
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match SDFH* [[$inst getMaster] getName]]} {
        incr kept
    }
}

utl::info FLW 902 "scan flops: $swapped swapped, $kept flops and latches kept"
