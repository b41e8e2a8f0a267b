.. ============================================================================
.. tile_place_3.rst
.. Tile placement with setup repair after detailed placement
.. ============================================================================

==================================================
Run tile_place_3: setup repair after placement
==================================================

1 Setup
=======

This run placed the tile from the RTL of 20:00, with the new half-dot adder.
Synthesis still had no SLVT cells. Floorplan, global placement, resizing
and detailed placement ran as in tile_place_1, and flow/repair_placed.tcl
then repaired setup on placed parasitics and legalized again. The die was
133.488 x 86.94 um from flow/floorplan.py.

2 Result
========

The detailed placement report, written before the hook, and the hook's own
report read as follows.

::

   detailed place report_wns
   wns max -65.50
   detailed place report_tns
   tns max -717.84

   [INFO RSZ-0094] Found 47 endpoints with setup violations.
   [INFO RSZ-0051] Resized 96 instances: 7 up, 0 up match, 0 down, 89 VT
   worst slack max -5.9
   tns max -23.4

The following table compares the runs at the SS corner.

=================== ============== ============== ==============
Figure              tile_place_1   tile_place_3   change
=================== ============== ============== ==============
Synthesized cells   51,718         52,748         new RTL
Placed WNS          −148.3 ps      −5.9 ps        +142.4 ps
Placed TNS          −16,449 ps     −23.4 ps
Failing endpoints   283            a few
Utilization         60.0%          58.1%
SLVT share          0              0.17%
=================== ============== ============== ==============

About 60 ps of the gain comes from the new half-dot adder and the other RTL
changes (−65.5 ps before repair), and the rest from the repair hook, which
mostly swapped cells to a faster flavour (89 of 96 changes). The placed
design held to the floorplan targets (flow/check_floorplan.py: utilization
0.581, every pin on its planned edge, core_clk 0.01 um from the centre,
routing up to M6, supply pins on M6, no flip-flop without scan).

3 Not checked
=============

Hold, the clock tree and routing were not run. The WNS of −5.9 ps is within
the −42 ps allowed at this stage. New RTL landed again during the run, so
the database does not match the RTL at its end. The top's first placement
uses this database's views.
