# ============================================================================
# pre_final.tcl
# Grid layer resistance for the drop analysis
# ============================================================================

# The platform gives M8 and M9 no resistance, and the drop analysis stops on
# a grid layer without one (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
