.. ============================================================================
.. top_route_30.rst
.. The top on a band sized for its routing demand, with repeated SRAM clocks
.. ============================================================================

==============================================================
Runs top_place_23, top_cts_26 and 27, top_route_30 and 31
==============================================================

1 Runs
======

Timing figures are the flow's, on placement or global-routing parasitics,
at SS for setup and FF for hold, not sign-off's, unless a section says
otherwise. top_cts_27 and top_route_31 ran as the flow variant sc, from a
copy of the stage scripts equal to commit 36f0d0d, in parallel with
top_cts_26 and top_route_30 (commit ea5aa8e); their results were then
taken as the base flow's (section 5).

============ ================================================= ====================================
Run          Result                                            Next step
============ ================================================= ====================================
top_place_23 floorplan and placement on the 33.75 um band       tree stage
             (commit ea5aa8e, die 511.92 x 403.65 um):
             +31.2 ps setup after placement; utilization of
             the open regions 0.190 (flow/check_floorplan.py)
top_cts_26   tree stage as before (SRAM clock buffers fed over  compared with top_cts_27
             55 to 130 um of wire): -279.4 ps setup and
             -181.4 ps hold before repair; after it -78.2 ps,
             TNS -3,279.5 ps, -58.5 ps hold, 894 hold buffers,
             31 endpoints left
top_cts_27   tree stage with the SRAM clocks over repeater      routing stages (top_route_31)
             chains (clock_sram_chain.tcl): -284.4 ps and
             -88.9 ps before repair; after it -40.9 ps, TNS
             -2,593.8 ps, +3.3 ps hold, 113 hold buffers, 2
             endpoints left
top_route_30 setup stage of top_cts_26: first global route     ended by hand during its setup
             overflow 23 after 15 iterations (23 min);         repair, once top_route_31's setup
             -306.4 ps, TNS -102,979.4 ps before repair;       stage had ended
             repair_design took 963 s; setup repair stood at
             -112.9 ps, TNS -27,734.9 ps when it was ended
top_route_31 setup stage of top_cts_27: first global route no  hold stage, then detailed routing
             overflow after 15 iterations (18 min); -260.2 ps,
             TNS -44,798.1 ps before repair; after repair
             -39.0 ps, TNS -111.3 ps, -109.2 ps hold
============ ================================================= ====================================

2 Band
======

The band was 24.3 um high, sized by flow/floorplan.py for the 618 nets of
its buses alone. The global route of top_route_27, repeated with the
platform's layer adjustment of 0.25, left the band's worst gcell column
(x = 121.4 um) 88 tracks over its capacity of about 42.6 gcells of 19.3
tracks, a demand of 1.107 times the capacity (runs/top_route_25.rst
section 6). The band is now sized for that demand at 80% of its
capacity: 24.3 x 1.107 / 0.80 = 33.6 um, 33.75 um on the row grid
(commit ea5aa8e). The die grows from 511.92 x 394.2 um to 511.92 x
403.65 um; the tile, the array, the strips and the SRAM row are
unchanged, and the row moves up by 9.45 um. The bump feed points do not
change (flow/bumps.py gives the same file).

Global routing now keeps back 0.25 of M2 to M4, which carry the cells'
and the SRAMs' pins, and 0.15 of M5 to M7 (grt_pre.tcl), against 0.15,
0.10 and 0.05 before. The first global route of each routing stage, 15
congestion iterations at most, ended as follows.

============ ============================= ========== =========== ==================================
Run          Band, adjustments             Iterations Overflow    Where the last overflow lay
============ ============================= ========== =========== ==================================
top_route_27 24.3 um, 0.25 on M2 to M7     10         3,425       band, x = 80 to 200 and 240 to
             (probe)                                              360 um
top_route_27 24.3 um, 0.25 / 0.20 / 0.15   15         not clear   band
             (probe)
top_route_30 33.75 um, 0.25 M2-M4, 0.15    15         23          mouths of the dO and V pin
             M5-M7                                                channels (x = 120 to 160, 280 and
                                                                  320 um, y = 340 to 360 um)
top_route_31 same, SRAM clock chains       15         0
============ ============================= ========== =========== ==================================

3 SRAM clocks
=============

Each SRAM's clock buffer stands at its clock pin. It was fed from the
input net of the nearest register-tree leaf over 55 to 130 um of wire,
whose delay is about as slow at FF as at SS, while the registers' is
mostly cells: a dO SRAM was 29 ps late at FF and 180 ps early at SS
against its registers (top_route_26), its inputs took hold buffers at
FF, and its address missed setup at SS (-159.4 ps, top_route_29).

clock_sram_chain.tcl repeats each run with BUFx8 stages at most 40 um
apart, and climbs the tap up the register tree, the chain built again
from each new tap's driver, until the SRAM is clocked 60 ps before the
registers' mean at SS, for at most eight levels. In top_cts_27, nine of
the 13 SRAMs reached the eighth level. With every chain built, the SRAMs
were clocked at 549.9 to 661.6 ps against the registers' mean of 616.0 ps
(max rise): ten less than 60 ps before the mean, four of them after it
(dO 0 0 by 45.6 ps, t 1 1 by 34.0 ps, dO 0 1 by 8.7 ps, t 1 0 by 4.1 ps).
The chains grow as the tap climbs, because the tree's upper drivers stand
further from the row.

A second version chose each SRAM's tap from the whole register tree by a
predicted arrival. In a scratch tree stage it tapped the tile H-tree's
trunk (clock_tree_repeater4), whose arrivals then moved by up to 80 ps,
and it was dropped before its repair ran.

Against top_cts_26, which differs only in the chains, the tree stage's
hold before repair went from -181.4 to -88.9 ps, the hold buffers of
hold_fix.tcl from 894 to 113, and the setup after repair from -78.2 to
-40.9 ps. On global-routing parasitics the setup stage came out at
-39.0 ps (top_route_31), against -159.4 ps in top_route_29 on the old
band without the chains.

4 Routing stages of top_route_31
================================

The setup stage (global_route_congested.tcl) routed top_cts_27 with no
overflow after 15 iterations in 17 min 35 s, at -260.2 ps setup and TNS
-44,798.1 ps before repair. repair_design inserted 140 buffers on 77
nets (180 s), and setup repair (252 s) left -39.0 ps, TNS -111.3 ps, with
-109.2 ps hold. In top_route_29, on the old band without the chains, the
same stage had ended at -159.4 ps.

The hold stage (global_route_hold.tcl) routed the setup stage's database
again from the start: the route was clear after 14 iterations, at
-89.4 ps setup and -129.2 ps hold. hold_trim.tcl took out 2 hold buffers,
and hold_fix.tcl put in 2,086 at 939 endpoints, with 39 endpoints left,
24 of them the fill port's dO write data registers and 7 its L/D data
registers, whose setup slack (about 30 to 47 ps) leaves no room for a
buffer. No standing cell moved when the new buffers were legalized. The
route from the start was clear after 14 iterations (14 min 45 s), at
-106.9 ps setup, TNS -6,189.1 ps and -62.3 ps hold; the repair after it
put 49 buffers on 28 nets, and the stage ended at -95.7 ps setup, TNS
-5,028.6 ps and -62.3 ps hold, with no overflow.

Detailed routing of this database on 12 threads (the stage's arguments,
64 iterations at most) counted 3,017 violations at 10% of its first
iteration, 12,987 at 30% and 33,868 at 80%, against 7,928 at 10% for
top_route_25. It was ended by hand after 80% of that iteration, 56
minutes after the stage started, because it could not end, and so save
anything, before this session's landing.

A second start, with the iterations bounded (DETAILED_ROUTE_END_ITERATION
on the command line; the bound counts inclusively, so 2 runs three
iterations), ended its first iteration after 61 min 48 s with 48,361
violations, against 103,268 on the old band (top_route_25) and 9,281 for
the tile (tile_route_1). It was ended by hand in its second iteration,
which would not have ended before this session's landing either. The
first iteration's violations by kind and layer:

=============== ====== ====== ====== ====== ====== ====== ====== ======
Kind            M2     M3     M4     M5     M6     M7     V2-V6  M1
=============== ====== ====== ====== ====== ====== ====== ====== ======
eolKeepOut      4,584  4,124  5,777  1,611  520    54     0      0
Short           3,904  3,289  2,444  1,363  1,058  82     659    0
Metal spacing   1,015  2,811  1,316  658    298    29     0      94
End of line     1,061  1,293  1,072  307    94     16     0      0
Recheck         1,722  1,497  1,150  607    253    34     0      12
Cut spacing     0      0      0      0      0      0      3,243  0
Corner spacing  0      1      0      0      0      0      0      0
Rect only       0      0      109    180    17     3      0      0
=============== ====== ====== ====== ====== ====== ====== ====== ======

5 Where the first iteration's violations lie
============================================

A third start, bounded to the first iteration (DETAILED_ROUTE_END_ITERATION
= 0), ended it at the same 48,361 violations and wrote the router's
report, which lists 39,551 entries. A count by region and by 20 x 10 um
bin (a scratch script):

========================================= ==========
Region                                    Entries
========================================= ==========
band (y = 319.68 to 353.43 um)            25,773
tile array, its channels, the strips      12,086
SRAM row and pin channels                 1,692
========================================= ==========

The worst bins lie at the top of the band, under the mouths of the pin
channels: x = 280 to 300 um and 320 to 340 um (the V macros' shared
channel, 1,976 and 1,943), x = 120 to 140 um (the channel of dO 1 0,
1,922 and 1,146 in the row above), and x = 200 to 220 um (L/D and V 0 0,
1,288). The east column holds the next cluster, at x = 500 um, y = 120
to 200 um, where the output FIFO and merge lanes sit at their pins
(1,866, 936, 814 and 772). Neither the mouths nor the east column is
sized for routing yet; they are where the next outline change starts.
The database of this start is not the flow's result and is not kept.
