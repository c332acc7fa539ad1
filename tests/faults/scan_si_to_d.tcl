# ============================================================================
# scan_si_to_d.tcl
# Routed database with one flop's SI on its D net
# ============================================================================

# deliberate test bug: the first scan flop whose SI comes straight from
# another scan flop is stitched to its own data input instead, which cuts
# its chain in two.

set routed build/flow/results/6_final.odb
set faulty build/flow/results/6_final_fault.odb

read_db $routed
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flop inside a chain
# ----------------------------------------------------------------------------

set victim ""
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set shift_net [[$inst findITerm SI] getNet]
    if {$shift_net eq "NULL"} continue
    foreach iterm [$shift_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match SDFH* [[$driver getMaster] getName]] && [[$iterm getMTerm] getName] eq "QN"} {
            set victim $inst
            break
        }
    }
    if {$victim ne ""} break
}
if {$victim eq ""} {
    utl::error FLW 950 "no scan flop fed by another scan flop"
}

# ----------------------------------------------------------------------------
# Restitch and write
# ----------------------------------------------------------------------------

set shift_input [$victim findITerm SI]
set data_net [[$victim findITerm D] getNet]
utl::info FLW 951 "[$victim getName]: SI moved from [[$shift_input getNet] getName] from [$driver getName] to [$data_net getName]"
$shift_input disconnect
$shift_input connect $data_net

# Written beside the original and renamed over it, so a hard-linked copy of
# the database is never written through.
write_db $faulty
file rename -force $faulty $routed
