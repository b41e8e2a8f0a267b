# ============================================================================
# repair_placed.tcl
# Setup repair after detailed placement
# ============================================================================

# The stock place stage only repairs slew and capacitance, and the placed
# wires cost the deep units about 100 ps over the floorplan estimate. Setup
# is repaired here, on placed parasitics, so that the placed database is the
# one that the tree starts from. Hold waits for the tree.
# The place stage erases the repair variables, so the values are written out.
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp

detailed_placement

# Repair buffers come without supply connections
global_connect

estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
