# ============================================================================
# ndr_wire.tcl
# ECO database with one clock trunk's wires removed
# ============================================================================

# deliberate test bug: the wires of the first net with a non-default rule
# are destroyed, as if the ECO's route had torn up a trunk of the tree.

read_db build/eco/flow/results/6_final.odb
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        utl::info FLW 950 "wires of [$net getName] destroyed"
        break
    }
}
write_db build/eco/wire_fault.odb
