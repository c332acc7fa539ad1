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
