.. ============================================================================
.. top_route_1.rst
.. Global routing of the top: congestion, its cause and the floorplan fix
.. ============================================================================

=====================================================================
Runs top_route_1 to top_route_5: routing room at the top
=====================================================================

1 Runs
======

============ ============================================ ==========================================
Run          Result                                       Fix in the next run
============ ============================================ ==========================================
top_route_1  Global routing of run top_cts_8, the tile    The tile's abstract gives its M5 and M6
             abstract blocked on M1 to M6. Stopped in     as routed (flow/abstract_obs.py), so the
             the extra overflow iterations, 14 of 30      top can use their free tracks.
             after 2 h 30 min, at about 10 min each.
top_route_2  The same tree database, carried over to the  The row channels are cut from 5.94 um to
             new abstract by DEF, one routing iteration   2.16 um, and the band takes the 15.12 um
             only (3 min): total overflow 1,733,682,      inside the frozen outline (25.92 um in
             three quarters of it on M2, M4 and M6, and   place of 10.8 um). Placement density 0.65.
             all of the horizontal overflow in the band
             and the SRAM row.
top_place_17 Placed on the new floorplan: +12.9 ps,       Tree stage, then global routing.
             TNS 0. Two legalization faults on the way
             (section 4).
top_cts_9    Tree stage: setup −157.1 ps (TNS −72.1 ns),  Global routing.
             hold −166.0 ps (TNS −8.0 ns) with 159 hold
             buffers; tile pins 430.9 to 449.6 ps,
             registers' mean 744.5 ps (section 5).
top_route_3  One routing iteration (3 min 23 s): total    Routing goes on with its overflow
             overflow 779,699, less than half of run      (run top_route_4, section 6).
             top_route_2, but still far from routable
             (section 5).
============ ============================================ ==========================================

2 Diagnosis
===========

2.1 Layer resources
-------------------

The global router's resource table of run top_route_1 showed M5, M6 and
M7 at about 1.0 to 1.2 million derated resources each. With the shapes
abstract of run top_route_2 they became 2.0, 2.8 and 3.1 million: the
bloated abstract had taken M6 over the tiles entirely, and the router also
lost most of M7 above it.

The tile's routed M6 blocks 32% of its area, and 459 of its 1,375 M6 tracks
are free across the whole tile width (M5: 37% blocked, 85 free tracks of
2,789). All tiles of a row are the same, so the free tracks line up across
the row.

2.2 Demand in the band
----------------------

flow/diag/cut_demand.tcl counts the nets with a pin at or above the tile
array (y 376 um on that floorplan) that cross each vertical cut line. On
the tree database of run top_cts_8, the count was 2,240 to 3,310 between
x = 150 and 525 um, most of it the broadcast's own nets (560 to 750), the V
read data (up to 254), the fill data (172) and the dO write data (157).
The band was 10.8 um high, about 670 horizontal tracks on M2, M4 and M6
before derating, and the SRAM row adds only M6 above the macros (731
tracks), since the macros block M1 to M4.

The one-iteration route of run top_route_2 gave the following figures.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1365788        831423           60.87%            28 /  6 / 407346
   M3             1590985        508387           31.95%             5 / 39 / 58956
   M4             1235289        830278           67.21%            28 /  3 / 439965
   M5             2046234        601748           29.41%             5 / 28 / 94741
   M6             2768388        894449           32.31%            40 /  3 / 417746
   M7             3084447       1221565           39.60%             7 / 14 / 314928
   Total         12091131       4887850           40.43%            113 / 93 / 1733682

Binned over 40 um squares, the horizontal overflow that the report lists
lay in the two bins of the band and the SRAM row (y 360 to 440 um), 8,600
to 19,300 a bin, and almost none over the tiles. The router's first
pattern routes keep a net inside its pins' box, so nets of the band did
not reach the free M6 of tile row 0.

3 Fix
=====

The outline is fixed at RTL freeze, so the band can only grow inside it.
The row channels were 5.94 um to carry each row's results east on M4 and
M6 alone. With the tile's M6 open to the top, those results can also run
over the tiles, so the channels are cut to the eight rows that their
buffers and H-tree repeaters need (2.16 um). The 15.12 um gained goes to
the band, which becomes 25.92 um high. The die stays 572.4 x 439.02 um.
flow/floorplan.py now fixes the die and gives the band the rest, and fails
if that is less than the band that the cells need (10.8 um).

Top utilization falls to 18.4% synthesized (open area 21,737 um²), further
below the 52% start (signoff/pending).

4 Legalization faults of run top_place_17
=========================================

The last legalization of the placement stage holds the channels by walls.

- 20 repair buffers (BUFx16f) in the windows reached into the thinner
  channels. They were counted as in a channel only when wholly inside, so
  they were neither held nor moved, and behind the walls found no site
  (DPL-0036). Any overlap now counts.
- A tie cell of the core reset synchronizer then found no site behind the
  walls (DPL-0036). The pass behind the walls may now fail; the
  legalization is then run again without them, and the log counts the
  moved cells that went back into a channel (0 in run top_place_17).

5 Runs top_cts_9 and top_route_3
================================

The tree stage's last report (flow figures, placement parasitics, both
corners loaded):

::

   clock_htree: round 2, tile pins 430.9 to 449.6 ps
   clock_htree: round 4, delays 2 before the H-tree and 4 before the registers, tile pins 466.6 ps, registers 744.5 ps, registers late by 3.9 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 159 hold buffers.
   worst slack max -157.1
   tns max -72119.6
   worst slack min -166.0
   tns min -8012.0

The worst hold endpoint that repair could not mend is a scan input,
u_core_control/core_in_reset SI, at −166.5 ps. Its cause has not been
traced.

The one-iteration route of run top_route_3:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1366632        578654           42.34%            24 /  3 / 115395
   M3             1584637        496186           31.31%             5 / 21 / 50483
   M4             1236302        594926           48.12%            22 /  4 / 119855
   M5             1975128        538972           27.29%             2 / 12 / 77490
   M6             2405440        633072           26.32%            26 /  3 / 105646
   M7             3100848       1079048           34.80%             2 / 12 / 310830
   Total         11668987       3920858           33.60%            81 / 55 / 779699

The horizontal overflow that the report lists (its first 20,000 entries)
now lies at the band's centre, x = 240 to 360 um, in the band and over
the top of tile row 0, where the V macros, the fill port and the
broadcast's captures meet. The vertical overflow is spread over all the
tiles on M7, 30 to 500 a 40 x 20 um bin. flow/diag/column_demand.tcl
counts 544 to 794 nets across horizontal cuts over each tile column,
almost all the column's V and row spines (1,024 each over the four
columns), against about 2,000 M7 tracks over a tile, so the M7 overflow is
not a shortage of tracks in a column; its cause has not been found.

6 Run top_route_4
=================

To have a layout and sign-off figures for this floorplan, routing goes on
with its overflow (flow/abt_top/config.mk): five overflow iterations with
-allow_congestion, no repair at global routing, and detailed routing
ended by -droute_end_iter 1 (DETAILED_ROUTE_END_ITERATION).

Run top_route_4 was stopped after 63 minutes in global routing. With
-allow_congestion the router, still overflowing after its five
iterations, took the tree's non-default rule off a few clock nets
(GRT-0273) and routed everything again: four rounds had freed 18 of the
106 nets with the rule. Run top_route_5 takes the rule off every net before
global routing (flow/abt_top/grt_pre.tcl).

Run top_route_5 routed with every rule taken off (106 nets) and ended its
five overflow iterations in 29 minutes with the following figures:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1366632        562352           41.15%            13 /  2 / 45603
   M3             1584637        697500           44.02%             2 / 18 / 42100
   M4             1236302        602013           48.69%            11 /  3 / 62777
   M5             1975128        827397           41.89%             3 / 11 / 88991
   M6             2405440        932195           38.75%            15 /  4 / 86029
   M7             3100848        981512           31.65%             4 / 10 / 214679
   Total         11668987       4602969           39.45%            48 / 48 / 540179

The stock stage then runs power recovery and an incremental route, which
does not take -allow_congestion, and stopped there:

::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

It had written no database. Run top_route_6 uses the project's own stage
(flow/abt_top/global_route_congested.tcl), which routes once with the same
hook and arguments and writes the stage's database.

7 Run top_route_6
=================

The own stage routed in 19 minutes (pin access 5 minutes before it) to
the same figures as run top_route_5, total overflow 540,179 and 2,880,924
um of wire, and wrote the stage's database. Timed with global-routing
parasitics and both corners loaded, as the stage prints:

::

   worst slack max -672.8
   worst slack min -316.7
   tns max -603515.9

Setup is 516 ps worse than after the tree (−157.1 ps), since the detours
around the overflow lengthen the band's nets. The paths were not read.

.. image:: top_route_6_congestion.png

The picture is flow/diag/congestion_map.py on the stage's report, in bins
of 1.5 um: horizontal overflow red, vertical blue, each on a logarithmic
scale up to its largest bin (71 and 59). The report holds only the
router's first 20,000 entries (33,075 horizontal and 26,121 vertical
overflow of the 540,179). They lie at the centre of the SRAM row and the
band, around the V macros and the fill port, in the SRAM pin channels,
and vertically over the top of tile row 0 and over each tile.

Detailed routing started from this database at 20:09 with 12 threads
(-droute_end_iter 1). Its first iteration reported
"Completing 10% with 3510 violations." after 13 minutes, and had not
reported 20% when this landed 50 minutes later, part of that time at the
lowest priority beside a CI run. It had written no database, so there is
no routed top, GDS or sign-off run.
