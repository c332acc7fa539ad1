# ============================================================================
# pdn.tcl
# Power grid from the rails to the M8 and M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The upper mesh carries the whole block's current from the bump sites (one
# VDD and one VSS bump every 50 um) down to M6. M8 and M9, which carry no
# signals, hold a pair every 6.25 um (half of each layer covered). M7 holds
# a pair every 6.25 um under the M9 straps of the same net, because with a
# pair every 12.5 um the M6 to M7 via stacks beside the west-edge FIFO macros
# carried up to 1.5 mA each and set the worst drop. Signals barely use M7.
# Every bump site still lands on a strap of its own net.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.581 -pitch 6.25 -offset 6.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.525 -pitch 6.25 -offset 6.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.525 -pitch 6.25 -offset 6.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock via arrays above M6 break the deck's cut spacing: V6 cuts need 45 nm
# and V8 cuts a wider pitch than pdngen's default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Each macro's M4 supply pins get their own M5 straps, tied up to the M6
# straps of the core grid.
define_pdn_grid -name macros -macro -voltage_domains CORE \
    -cells {fakeram7_256x32 fakeregfile_64x64 fakeram_32x46} \
    -orient {R0 MY R180 MX} -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
