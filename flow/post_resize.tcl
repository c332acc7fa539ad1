# ============================================================================
# post_resize.tcl
# Functional case analysis back after the repair
# ============================================================================

# See pre_resize.tcl: scan_mode was freed for the resizer's repair only.
set_case_analysis 0 [get_ports scan_mode]
