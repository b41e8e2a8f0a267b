.. ============================================================================
.. top_route_9.rst
.. SRAM pins off the M4 tracks, lower layer adjustments, first detailed route
.. ============================================================================

==================================================================
Runs top_route_9 to top_route_11: first detailed route of the top
==================================================================

1 Runs
======

============= =============================================== ===========================================
Run           Result                                          Next step
============= =============================================== ===========================================
top_route_9   Detailed routing on the global route of run     SRAM origins put on the M4 pitch
              top_route_8 (187,530 overflow): stopped after   (section 2).
              36.5 minutes with DRT-0255 at the pins of the
              R0 SRAMs v 1 1, t 1 0 and t 1 1.
top_route_10  Global routing in a scratch session on the      Taken into the flow with ten iterations
              tree database of top_cts_12, layer adjustments  (section 3).
              0.15 on M2, 0.10 on M3, 0.05 on M4 to M7:
              76,092 after five iterations, 45,851 after
              ten, 43,974 after fifteen.
top_cts_13    Floorplan to tree stage with the SRAMs at       Routing stage.
              389.904 um: setup −134.6 ps (TNS −39.4 ns),
              hold −111.0 ps (TNS −5.3 ns), 4,721 hold
              endpoints.
top_route_11  The project's routing stage on top_cts_13.      See section 4.
============= =============================================== ===========================================

2 SRAM pins
===========

Detailed routing had never run at the top before. Its pin access step
warned for every SRAM pin that it had no pin on the routing grid
(DRT-0418, 1,000 messages before the limit), and the first routing
iteration stopped with 17 DRT-0255 errors ("Maze Route cannot find path")
in the pin channels of the three R0 macros v 1 1, t 1 0 and t 1 1:

::

   [ERROR DRT-0255] Maze Route cannot find path of net t_read_data[197] in worker
     of routeBox ( 414960 391020 ) ( 418950 395010 ).

Every fakeram pin is a 0.024 um tall M4 rectangle whose centre lies
0.012 um above a multiple of the 0.048 um M4 pitch in its master (rd_out[5]
of fakeram7_64x256 at 0.288 to 0.312 um). The die's M4 tracks lie at
0.012 um plus a multiple of the pitch, so a macro's pins are on the tracks
only when its origin is on the pitch. flow/floorplan.py had snapped the
SRAM row to the 0.27 um row grid alone (389.88 um), which put every pin
half a track off. It now moves the macros up to the next multiple of the
M4 pitch (389.904 um); the halo and channel blockages keep their row-grid
edges, and the macros still end below the core's top edge (436.704 um
against 436.86 um). The tiles' pins are on M5 at their north and south
edges and lie on the die's M5 tracks, since every tile origin is a
multiple of 0.048 um in x.

3 Layer adjustments
===================

The platform keeps back 25% of every routing layer for pin access. At the
top the cells fill about a fifth of the band, and M5 to M7 carry no cell
pins, so the routing stage now keeps back 15% of M2, 10% of M3 and 5% of
M4 to M7 (flow/abt_top/grt_pre.tcl). In the scratch run top_route_10 the
overflow fell with the iterations and then levelled off:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1547064        504441           32.61%             8 /  1 / 4983
   M3             1897195        539948           28.46%             1 /  8 / 10613
   M4             1543484        536659           34.77%             7 /  1 / 7292
   M5             5380115        815492           15.16%             2 /  6 / 6094
   M6             3765211        788903           20.95%            10 /  1 / 10144
   M7             5381303       1270656           23.61%             1 /  7 / 4848
   Total         19514372       4456099           22.83%            29 / 24 / 43974

The figures after five and ten iterations are the sums of the router's
congestion reports at those iterations (17,771 and 15,634 entries, under
the report's limit of 20,000). The iterations took about five minutes
each, so the flow stops after ten. flow/diag/gcell_map.py places what is
left:

::

   area               M2       M3       M4       M5       M6       M7     total
   SRAM row          696       91     2353      171     4211       85      7607
   band             4191     9266     4497     4557     1922     2739     27172
   tile row 0         95     1223      429     1112     3857     1951      8667
   tile rows 1-3       0        1        9       31      151       18       210
   channels            0        0        1        1        0        0         2
   total            4982    10581     7289     5872    10141     4793     43658

The overflow is now almost all at the centre, between x = 160 and 250 um,
under and over the V macros of the first pair: horizontal on M6 over the
macros, and vertical on M3 and M5 in the band below their pin channels.

4 Run top_route_11
==================

The top was built again from the floorplan with the SRAMs on the M4
pitch. The tree stage ended at setup −134.6 ps (TNS −39.4 ns) and hold
−111.0 ps (TNS −5.3 ns), with 9,188 hold buffers against 9,632 in run
top_cts_12 (counted by instance name over the hierarchy); their chains end
at scan inputs (2,038), register data inputs (1,081) and SRAM write data
(691). The project's routing stage then ran pin access (301 s) and ten
overflow iterations (40.5 minutes):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1547156        498614           32.23%            10 /  1 / 5689
   M3             1897195        513750           27.08%             1 /  9 / 6030
   M4             1543457        532325           34.49%             8 /  1 / 7715
   M5             5380115        727661           13.53%             3 /  8 / 3858
   M6             3765211        745558           19.80%            11 /  1 / 10173
   M7             5381303       1237414           22.99%             2 /  6 / 2927
   Total         19514437       4255322           21.81%            35 / 26 / 36392

Wire length was 2,612,002 um. By area (flow/diag/gcell_map.py):

::

   area               M2       M3       M4       M5       M6       M7     total
   SRAM row          918      101     3364      120     5517       35     10055
   band             4738     5282     4165     2713     1973     1890     20761
   tile row 0         33      613      178      803     2607      944      5178
   tile rows 1-3       0        0        5       32       74        5       116
   channels            0        0        2        0        0        0         2
   total            5689     5996     7714     3668    10171     2874     36112

.. image:: top_route_11_overflow.png

Timed with global-routing parasitics, setup was −1,373.0 ps (TNS −585.5 ns)
and hold −377.0 ps, against −616.9 ps and −214.0 ps on the route of run
top_route_8. The worst paths are long nets that the router took round the
congestion, with no repair after it (SKIP_INCREMENTAL_REPAIR = 1): the fill
port's write data to the far dO macros (a hold buffer driving 135 fF at a
1.1 ns slew, −1,373.0 ps), the row gates' enables from the core reset
(−1,080.8 ps) and the row capture registers from the sequencer's token
(−697.5 ps).

Detailed routing passed the SRAM pins without a DRT-0418 or DRT-0255
message. Its first iteration took 95 minutes on 14 threads and left
343,928 violations, most of them shorts and end-of-line keep-outs on M2 to
M6:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   9744      0   7865      0   4202      0   3735      0
   EOL                  0   4619      0   6742      0   5072      0   2564      0   1167      0    549
   Metal Spacing       81   4761      0  11484      0   6819      0   4308      0   2502      0    738
   Short                0  30757   3384  31360   1165  27429   1374  14911   1407  18375   1605   4951
   eolKeepOut           0  19078      0  22503      0  39086      0  21392      0  14766      0   5388

The router writes its violation report only when it ends, so where these
violations lie has not been read. Its progress lines rose in steps (2,880
at 10%, 91,921 at 20%, 260,684 at 70% and 295,655 at 90%), not only at the
end of the pass.

5 Hold buffers on scan paths
============================

flow/diag/scan_hold_leaves.py traces each scan input of the tree database
of run top_cts_13 back through its hold buffers to the cell that drives
it, and compares the clock nets of the two flops:

::

   scan_hold_leaves: 7058 scan flops
     flop to flop, other clock net / without                        3399
     flop to flop, other clock net / with hold buffers              2038
     flop to flop, same clock net / without                         1580
     hold buffers on links flop to flop, other clock net           2264
     hold buffers on links flop to flop, same clock net               0

Every scan link that took hold buffers joins two flops on different leaf
nets of the tree, and no link between flops of one leaf took any. The
chains are stitched by location before the tree is built, so ordering
each chain's top flops by their clock leaf after the tree should remove
most of these 2,264 buffers, a quarter of the tree stage's hold buffers.
This has not been tried. The script stops on a database without scan
flops (seen on the synthesized database).

6 Run top_route_12
==================

The second pass of run top_route_11 had covered a fifth of the die after
27 minutes with 339,367 violations left, so it was stopped, and the stage
now ends after the first pass (DETAILED_ROUTE_END_ITERATION = 0). Run
top_route_12 repeated the detailed routing step with that setting on the
global route of top_route_11 (the ORFS step run by hand, 99 minutes on 14
threads) and gave the same first pass to the digit: 343,928 violations,
2,450,795 um of wire. Its violation report holds 66,980 markers; of
these, 53,148 lie in the band and 7,032 in the SRAM row, and 50,171
between x = 250 and 350 um. Over the tiles there are 3,779 and in the
channels between tile rows 3,021.

7 Open
======

- The overflow at the centre of the band and the SRAM row (section 4).
- Where the detailed router's violations lie, once its report exists.
- Repair after global routing, which is off, and the long nets that the
  router took round the congestion.
- Scan chains ordered by clock leaf after the tree (section 5).
