# ============================================================================
# pre_resize.tcl
# scan_mode is a signal while the resizer repairs the placed design
# ============================================================================

# The functional constraints hold scan_mode at 0, and the resizer then passes
# over its net, which runs from the pin to the three clock roots' selects and
# the reset bypasses: the first routed database had 0.47 ns of slew there at
# SS. Freed for the repair, the net gets buffers like any other; the case
# analysis is set again once the repair is done (post_resize.tcl).
unset_case_analysis [get_ports scan_mode]

# A select in u_rd drove 130 loads through one BUFx10 and reached 385 ps of
# slew at SS once extracted, where the estimate had passed it. Wide selects
# are split into buffer trees of at most 32 loads a branch; the limit is
# kept by every later repair, which reads it from the stage's SDC.
set_max_fanout 32 [current_design]
