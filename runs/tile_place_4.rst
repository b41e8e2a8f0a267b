.. ============================================================================
.. tile_place_4.rst
.. Tile placement on the RTL of 20:51
.. ============================================================================

==========================================
Run tile_place_4: tile on the current RTL
==========================================

1 Setup
=======

The RTL changed again after tile_place_3 (half-dot, adder and score units),
so the tile was synthesized, sized and placed anew with the same settings.
flow/floorplan.py gave a die of 133.92 x 88.02 um from 6,687 um² of cells
with scan (4,814 flip-flops).

2 Result
========

The detailed placement report and the repair hook's report read as follows.

::

   wns max -44.70
   tns max -859.16
   [INFO RSZ-0094] Found 55 endpoints with setup violations.
   [INFO RSZ-0051] Resized 89 instances: 2 up, 0 up match, 0 down, 87 VT
   worst slack max -4.6
   tns max -9.4

The following table compares it with the previous run.

=================== ================ ======================
Figure              tile_place_3     tile_place_4
=================== ================ ======================
Synthesized cells   52,748           54,286
Flip-flops          5,165            4,814
Die                 133.488 x 86.94  133.92 x 88.02
WNS before repair   −65.5 ps         −44.7 ps
Placed WNS          −5.9 ps          −4.6 ps
Placed TNS          −23.4 ps         −9.4 ps
Utilization         58.1%            58.6%
SLVT share          0.17%            0.17% (92 of 55,739)
=================== ================ ======================

flow/check_floorplan.py passed on the placed database. The views of the
top (abstract LEF and SS, TT and FF Liberty) were written from it.

3 Fault found
=============

The next make started the tile's placement again with unchanged inputs.
The place stage's hash was computed before the floorplan stage's hash had
been brought up to date, so each change was seen one run late. Every hash
rule now depends on the hash before it. The repeated placement gives the
same database, because the flow is deterministic with the same thread
count.

4 Not checked
=============

Hold, the clock tree and routing were not run.
