# ============================================================================
# flow.sdc
# Constraints that layout repairs against
# ============================================================================

source $::env(PROJECT_DIR)/constraints/high.sdc

# scan_en is left free in layout so that shift paths get hold repair; the
# sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
