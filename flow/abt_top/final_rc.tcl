# ============================================================================
# final_rc.tcl
# Resistance of the top supply layers
# ============================================================================

# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis stops on the grid's straps there (PSM-0021). The extraction
# rules' values are set instead.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
