.. ============================================================================
.. top_route_7.rst
.. How the global router read the tiles, and what still overflows
.. ============================================================================

================================================================================
Runs top_cts_10 to top_cts_12, top_route_7 and top_route_8: overflow of the band
================================================================================

1 Runs
======

Every database of the earlier runs was lost with the machine, so both
levels were built again from the checkout: the tile to its views (runs
tile_route_2 and tile_signoff_2, runs/tile_signoff_2.rst), then the top to
its tree stage.

============ ============================================ ==========================================
Run          Result                                       Next step
============ ============================================ ==========================================
top_place_18 Placed top on the rebuilt tile's views:      Tree stage.
             +20.0 ps, TNS 0 (3_5 stage report); the
             same again on the views after the tile's
             final ECO (run top_cts_11).
top_cts_10   Tree stage: setup −183.0 ps (TNS −65.3 ns),  Global routing, one iteration each way
             hold −158.0 ps (TNS −7.6 ns) in the flow's   (top_route_7a to 7c).
             own timing; 9,632 hold buffers (section 4).
top_route_7a One iteration, block masters as blocks (the  Block masters are read as core cells for
             stock reading): total overflow 753,060, of   the route (section 2).
             it 306,113 on M7.
top_route_7b One iteration, block masters read as core    The rest is horizontal, at the band and
             cells: 372,407 (M7 14,659, M5 20,454).       the SRAM row (section 3).
top_route_7c As 7b with layer adjustments of 0.15 on M2,  Not taken into the flow (section 3).
             0.10 on M3 and 0.05 on M4 to M7 in place of
             0.25: 226,608.
top_cts_11   Tree stage with late leaves of the ungated   Taken back (section 5).
             register tree driven from higher up: setup
             −283.4 ps, hold −193.5 ps, 12,941 hold
             buffers.
============ ============================================ ==========================================

The routes of top_route_7a to 7c ran in a scratch session on the tree
database of run top_cts_10: the stage's hook, no pin access step (with
it, a trial database gave 373,653 against 373,048 without), one
congestion iteration, with and without the type change. They wrote no
stage database.

2 The global router's reading of a block
========================================

The earlier runs left the vertical overflow over the tiles on M7
unexplained (runs/top_route_1.rst, section 5): about 2,000 M7 tracks over
each tile column carried 544 to 794 nets. flow/diag/grt_macro_obs.py
builds a die with a single 60 x 60 um block whose abstract blocks M1 to M4
fully and M6 in a 20 x 20 um square, as the tile's abstract does, routes
it and reads back the share of capacity that the router took away:

::

   grt_macro_obs: gcell 0.54 um; share of capacity blocked
   layer    BLOCK, clear  BLOCK, under M6  CORE, clear  CORE, under M6
   M5               0.53             1.00         0.00            0.00
   M6               0.00             1.00         0.00            1.00
   M7               0.00             1.00         0.00            0.00

Read as a block (class BLOCK), the obstructions reach past their own
layer: M5 loses half its capacity over the whole block, because M4 below
is blocked, and M5 and M7, the top routing layer, lose all of it wherever
M6 is blocked. Over the tiles, whose abstract gives M6 as routed (32% of
the tile blocked), the router therefore lost most of M7, the layer that
the architecture gives the spines, and half of M5. The SRAMs, whose
abstracts block M1 to M4, lost half of M5 too. Read as a core cell (class
CORE), each obstruction blocks only its own layer, which is what detailed
routing sees.

The top's own routing stage (flow/abt_top/global_route_congested.tcl) now
sets every block master to CORE for the route and restores it before the
database is written. On the tree database of run top_cts_10, after one
iteration:

::

   Layer     BLOCK resource   overflow    CORE resource   overflow
   M2           1,366,571      110,925       1,369,082     100,416
   M3           1,584,637       43,423       1,611,773      39,961
   M4           1,236,302      112,536       1,250,123      97,042
   M5           1,978,288       78,588       4,369,811      20,454
   M6           2,399,746      101,475       2,972,372      99,865
   M7           3,097,343      306,113       4,135,005      14,659
   Total       11,662,887      753,060      15,708,166     372,407

Wire length was 2,371,927 um read as blocks and 2,352,164 um read as core
cells. The vertical overflow over the tiles is gone; the horizontal
overflow is not.

3 What still overflows
======================

flow/diag/gcell_map.py reads the capacity and usage of every gcell and
layer that the router stores in the database (its own report lists only
the first 20,000 entries). On the route of top_route_7b:

::

   area               M2       M3       M4       M5       M6       M7     total
   SRAM row        37177     3897    30680     2382    23380      973     98489
   band            45121    33599    44650    14145    16030     8380    161925
   tile row 0      18108     2319    21666     3376    59897     5071    110437
   tile row 1          0        4        1      119      200        6       330
   tile row 2          0        3       21       95      271       19       409
   tile row 3          0        2        4       46       74       11       137
   channels            4        1       20        4        9        0        38
   total          100410    39825    97042    20167    99861    14460    371765

.. image:: top_route_7b_overflow.png

The picture is flow/diag/gcell_map.py on that route, in bins of 1.5 um:
horizontal-layer overflow red, vertical blue, each on a logarithmic scale
up to its largest bin (312 and 193). Nearly all of the overflow lies in
the SRAM row, the band and the top of tile row 0, between x = 40 and 370 um, worst around the V and t macros. M2 and M4
have no capacity over the SRAMs and tiles, so their overflow there is
horizontal demand that M6 could not take.

flow/diag/cut_demand.tcl counts 1,354 nets across x = 150 um, 2,634 across
x = 275 um, 3,110 across x = 300 um and 3,264 across x = 325 um. Split by
the instance that drives each net, the cut at x = 300 um carries 668 nets
driven by hold buffers, 417 by wire repair buffers, 396 by the V capture
multiplexer, 261 by slew repair buffers, 257 by the row capture
multiplexer and 247 by the V SRAMs' outputs.

Lower layer adjustments (top_route_7c) took the overflow from 372,407 to
226,608 after one iteration, but they take the room that detailed routing
needs by the pins, and the demand across the band's centre stays above
what the band, the SRAM row and the top of tile row 0 hold, so they were
not taken into the flow.

4 Hold buffers
==============

Hold repair in the tree stage reports its last pass only ("Inserted 102
hold buffers" in run top_cts_10, "159" in run top_cts_9), but the tree
database holds 9,632 hold buffers. Their chains end at scan inputs (1,642),
register data inputs (1,058), SRAM write data (792) and long-wire repair
buffers (about 2,200). Repair found 4,409 hold endpoints.

Timed with the flow's clock wire (M5), the top's registers are clocked at
a median of 712.5 ps at SS, 682.8 ps at the 5th and 743.8 ps at the 95th
percentile, and 922.5 ps at the 99th: the latest are the sequencer's,
fill port's and column drives' control registers on the far leaves of the
ungated register tree, which spans the band, the east column and the
lockup latches in the channels and whose far leaves are reached through
long-wire repair buffers (148 ps and 145 ps at FF on one such branch).

5 Run top_cts_11
================

As a trial, cts_post.tcl drove each leaf of the ungated register tree
that was more than 40 ps after the registers' mean from one level further
up, as it already does for the SRAM clock buffers. 96 climbs brought the
late leaves to within 40 ps of the 716.1 ps mean, but repair then found
4,666 hold endpoints, inserted 12,941 hold buffers in all, and ended at
setup −283.4 ps and hold −193.5 ps. The change was taken back; the late
leaves are not the main source of the hold endpoints.

6 Runs top_cts_12 and top_route_8
==================================

The top was built again with the committed flow on the tile's views after
its final ECO (runs/tile_signoff_2.rst): placement +20.0 ps, and the tree
stage repeated run top_cts_10 to the digit (setup −183.0 ps, TNS −65.3 ns,
hold −158.0 ps, TNS −7.6 ns, 9,632 hold buffers). The project's routing
stage (flow/abt_top/global_route_congested.tcl, five overflow iterations
as config.mk sets them, block masters read as core cells) then ended:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1369082        516295           37.71%            10 /  2 / 24417
   M3             1611773        564617           35.03%             2 / 14 / 35171
   M4             1250123        524701           41.97%            12 /  2 / 47583
   M5             4369811        821645           18.80%             4 /  9 / 25109
   M6             2972385        765175           25.74%            13 /  2 / 40237
   M7             4135005       1177736           28.48%             2 /  9 / 15013
   Total         15708179       4370169           27.82%            43 / 38 / 187530

against 540,179 after the same five iterations with the masters read as
blocks (run top_route_5). Wire length was 2,694,947 um, and timed with
global-routing parasitics (both corners loaded) setup was −616.9 ps (TNS
−566.7 ns) and hold −214.0 ps. Detailed routing was not started.

7 Open
======

- The band's horizontal overflow (sections 3 and 6), with the hold
  buffers of section 4 as their largest single share at the centre.
- The top has not been routed in detail, so it has no GDS, views or
  sign-off run.
