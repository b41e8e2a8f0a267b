.. ============================================================================
.. tile_place_2.rst
.. Tile placement with the setup repair hook, stopped
.. ============================================================================

=========================================
Run tile_place_2: repair hook stopped
=========================================

1 Result
========

The run added SLVT to the repair cells and the setup repair after detailed
placement. Global placement and detailed placement finished (design area
6,654 um², 58%), and the hook then stopped at its first line.

::

   source /work/main/flow/repair_placed.tcl
   Error: detail_place.tcl, 42 can't read "::env(SETUP_SLACK_MARGIN)": no such variable

2 Cause and fix
===============

The place stage erases every variable that does not belong to it before
the hook runs, and SETUP_SLACK_MARGIN and TNS_END_PERCENT are among them.
The hook now writes its margin (0 ps) and its share of endpoints (100%)
out. The Makefile was split at the same time into floorplan and place
stamps, so that a change to the hook restarts the flow at placement. New
RTL (abt_halfdot_adder.sv) had landed meanwhile, so run tile_place_3
started again from synthesis.

3 Not checked
=============

No timing figure of the placed database was taken, because the stage did
not write it.
