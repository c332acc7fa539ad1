# ============================================================================
# eco_connect.tcl
# Supply connections of late cells on the routed database
# ============================================================================

# The scan_clk delay cells of the tree stage were created after the last
# global_connect, so their supply pins sat on no net. Their rails abut the
# rows, so only the logical connection is missing; the GDS is unchanged.
read_db $::env(DPU_BUILD)/results/6_final.odb

set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
utl::info FLW 940 "supply pins on no net before: $unconnected"

# global_connect passes over dont_touch cells, which the delay cells are
set supply [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            set keep [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm connect [dict get $supply $type]
            $inst setDoNotTouch $keep
        }
    }
}

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
utl::info FLW 941 "supply pins on no net after: $unconnected"
if {$unconnected} {
    exit 1
}

write_db $::env(DPU_BUILD)/results/7_eco.odb
