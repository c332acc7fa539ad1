# ============================================================================
# check_floorplan_fault.tcl
# Floorplan check must fail on a faulty copy
# ============================================================================

# A copy of the placed design gets one macro turned to R90 and the first
# APB pin moved to the north edge; check_floorplan.tcl must reject it.

set odb_file [expr {[info exists ::env(DPU_ODB)] ? $::env(DPU_ODB) : "build/flow/results/3_place.odb"}]
set faulty   build/flow/check_floorplan_fault.odb

read_db $odb_file
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}

set bterm [$block findBTerm apb_psel]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set pin [odb::dbBPin_create $bterm]
set die_y1 [[$block getDieArea] yMax]
odb::dbBox_create $pin [[$block getTech] findLayer M5] 20000 [expr {$die_y1 - 240}] 20024 $die_y1
$pin setPlacementStatus PLACED

write_db $faulty

if {[catch {exec env DPU_ODB=$faulty openroad -no_init -exit scripts/check_floorplan.tcl} output]} {
    puts [join [lsearch -all -inline [split $output "\n"] FAIL*] "\n"]
    puts "check_floorplan_fault: the faulty copy was rejected, as it must be"
    exit 0
}
puts $output
puts "check_floorplan_fault: the faulty copy passed"
exit 1
