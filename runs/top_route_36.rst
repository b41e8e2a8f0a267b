.. ============================================================================
.. top_route_36.rst
.. Top rebuilt with the row-channel supply pairs and the clock balance
.. ============================================================================

=====================================================
Run top_route_36: supply pairs and port-clock balance
=====================================================

1 What changed
==============

The top was built again from its floorplan with four changes against run
top_route_35 (runs/top_route_34.rst section 8):

- pdn.tcl puts an M6 pair of each supply in every row channel (design
  review row D24, commit 26bfd60);
- the tree stage and both global-routing stages move the leaves of the
  1,311 registers on port paths towards the registers' mean clock
  arrival, and size up or split tree drivers whose clock pins slew over
  75 ps at SS (flow/abt_top/clock_port_balance.tcl, row D25);
- the 48 lockup latches between tiles are clocked through 12 buffers of
  their own (flow/abt_top/clock_htree.tcl);
- repair_design keeps 20% under the 320 ps slew limit in the global-routing
  stages (flow/abt_top/grt_pre.tcl), with the held clock gates released
  for it.

The tile and its views are those of run tile_route_4.

2 Placement and tree stage
==========================

Placement (top_place_26) ended at +4.2 ps setup, as top_place_25.
flow/diag/channel_vias.py passes on its database: every row channel holds
45 to 47 M6 to M7 vias of each supply, against 0 of VSS between tile
rows 1 and 0 before.

The tree stage went through four trials, each read from its log:

============ ================================================== =========================
Run          Balance of the port registers' leaves               Stage end (setup, hold)
============ ================================================== =========================
top_cts_30   late leaf: a buffer of its own from the level       -11.8 ps, -2.3 ps
             above; port registers -20.0 to +25.6 ps at SS
top_cts_31   as top_cts_30; on the global route the balance      -12.4 ps, -2.3 ps
             took the port registers from -11.4..+41.5 ps to
             -22.1..+54.4 ps at SS, since each new buffer
             loaded the level above (stage ended by hand)
top_cts_32   late subtree lifted one level; on the global        -12.1 ps, -3.5 ps
             route the t gate's tree lay 70 to 93 ps late and
             the stage stopped on the held gate (ODB-0370)
top_cts_33   late subtree climbs by its lateness, held gates     -14.0 ps, -2.6 ps
             released for the move; -19.3 to +33.8 ps at SS,
             -20.6 to +22.9 ps at FF; 335 hold buffers
============ ================================================== =========================

Before the balance, top_cts_33's tree had 410 clock pins over 75 ps of
slew at SS; after the sizing rounds 3 were left, on two BUFx24 drivers
of the broadcast's t tree, of which one was split. The t gate's tree was
level with the mean on placement parasitics (+0.3 to +2.2 ps) and 70 to
93 ps late on a global route of the same database (flow/diag scratch
session): its two upper levels drive 46 and 27 fF of wire from BUFx8
cells, 125.9 ps for one stage, where the tree stage estimates clock
wires on M5.

The first global-routing trial of top_cts_33 stopped in repair_design
with EST-0104 (inconsistent parasitics state) after the balance's
incremental routes. One incremental round around an odb edit reproduced
it on the tile's tree-stage database; a full global route after it did
not clear it, and estimate_parasitics -placement followed by
-global_routing did. The second stopped with RSZ-3006: with the slew
margin, repair_design had to buffer the enable net of the fill port's V
gate, which the stage held with dont_touch.

3 Global routing
================

The setup stage (5_1_grt_setup) routed the tree stage's database with no
overflow in 8 min 26 s (wirelength 1,557,751 um). On its parasitics,
before repair, it read -197.1 ps setup and -130.4 ps hold. Its balance
(section 2) then took the port registers from -15.5..+40.6 ps to
-16.8..+38.0 ps at SS, and -19.8..+20.6 ps to -17.3..+20.2 ps at FF,
none over 41.7 ps; it sized up 19 and then 8 clock drivers and split
three leaf gates of the output FIFO at ICGx5. repair_design, with the
20% margin, inserted 343 buffers on 193 of 217 slew nets, and setup
repair resized 448 cells (341 of them Vt swaps) and inserted 52 buffers.
The stage ended at -64.4 ps setup (TNS -1,212.2 ps) and -40.3 ps hold on
the route's parasitics, against -113.6 ps and -26.2 ps in the setup
stage of top_route_34.

The hold stage's first trial routed the setup stage's database again and
balanced: the t gate's tree lay 37.8 to 53.4 ps late at SS on this
route, and the port registers -29.2..+54.2 ps (254 over 41.7 ps). The
first round lifted the t gate by 39.2 ps and sized up its 13 leaf
buffers (-21.7..+47.3 ps, 101 over). The trial stopped after the hold
buffers with DPL-0033: the cells that the balance had sized up were
locked in their old places during the new cells' legalization and
overlapped their neighbours. The stage now legalizes resized cells with
the new ones.

The second trial of the hold stage (the stage of this run) sized up 10,
6 and 2 clock drivers for slew (55, 40 and then 16 clock pins over 75 ps
at SS) and balanced in three rounds:

=========== ============================== ==============================
Round       Port registers at SS           Port registers at FF
=========== ============================== ==============================
before      -29.1..+54.3 ps, 254 over      -24.0..+32.7 ps, none over
after 1     -21.8..+53.0 ps, 226 over      -17.5..+41.1 ps, none over
after 2     -21.0..+59.0 ps, 243 over      -17.8..+46.8 ps, 51 over
=========== ============================== ==============================

The third round did not run, since the worst offset had grown. Round 1
lifted the t gate by 39.2 ps and sized up the t tree's leaf buffers, and
round 2 sized them up again; legalized in their new sizes, the larger
leaf buffers loaded the t tree's upper nets, and the tree came later, not
earlier. The t gate's tree therefore still lies about 50 ps late at SS on
the route. The hold steps then put 1,704 hold buffers in (one endpoint
left), and the final route of the stage ended with no overflow at -72.4
ps setup (TNS -699.3 ps) and -26.3 ps hold on its parasitics (top_route_34:
-136.9 ps and -32.3 ps with 2,552 hold buffers).

4 Detailed routing
==================

`make route-top` ran detailed routing on 14 threads from the hold
stage's database: 22,110, 5,101, 3,798, 275, 52, 15, 13, 10, 10, 2, 2
and 0 violations in 54 min 24 s (detailed_route's own report; total
wire length 1,508,420 um). The final stage had started when this record
was written; its result is not recorded here.

5 Not reached
=============

The final stage and sign-off were not run on this layout, so neither
the static drop with the row-channel pairs nor the sign-off clocks,
slack and electrical checks are measured for it.

6 Next
======

- The t gate's tree: its upper levels drive 27 to 46 fF of wire from
  BUFx8 cells, and on the route they are up to 93 ps slower than the
  tree stage's M5 estimate. The hold stage's route guides (read by a
  scratch script) keep the three upper nets mostly on M4 to M7 (about
  264, 188 and 196 um of guide, 5 to 17 um of each on M1 to M3), while
  the five leaf nets read (of 17) run on M1 to M3, one with 1.7 um of
  M4, although the database's clock layer range is M4 to M7. Build the
  upper levels from larger buffers, or with one more level, in
  clock_leaf_recluster.tcl; leave late leaves' drivers at their size
  where the level above is the slow part; and find why the leaf nets
  leave the clock layers.
- Sign off the layout once routed (port skew, clock slew, slack,
  electrical, static drop).
