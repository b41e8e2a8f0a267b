.. ============================================================================
.. top_route_18.rst
.. V pin channels, tree stage of the top, and its route without overflow
.. ============================================================================

=====================================================
Runs top_place_21 to top_route_18 of the W = 16 top
=====================================================

1 Runs
======

All runs start from the committed checkout at W = 16 on the second
outline, with the routed tile's views (run tile_signoff_4). The top was
rebuilt with make place-top, make cts-top and make route-top. The tree
trials top_cts_18 to top_cts_21 ran the tree stage of the same placement
in a flow variant of their own (FLOW_VARIANT, build/scratch, not
committed), with the trial's tree arguments on the command line; the
arguments that they settled are committed in flow/abt_top/cts_pre.tcl.
Timing figures are the flow's, on placement or global-routing parasitics,
at SS for setup and FF for hold, not sign-off's.

============ ================================================= ====================================
Run          Result                                            Next step
============ ================================================= ====================================
top_place_21 V pin channels 21.06 um, t and L/D channels       tree stage
             5.4 um: placed at +15.1 ps, TNS 0
top_cts_15   -70.6 ps setup, -214.1 ps hold: the lockup        lockup latches on the tile leaves
             latches between tiles still on the register
             tree
top_route_16 global routing probe of top_cts_15, 15            tree fixes, then the stage's route
             iterations, every rule off: no overflow
             (177 before the channels changed)
top_cts_16   lockup latches on their tiles' H-tree leaves:     hold at the pins
             hold -67.7 ps; repair stopped (RSZ-0064) with
             116 hold buffers
top_cts_17   hold_fix.tcl: 500 buffers at the pins, 16 port    routing (top_route_17)
             endpoints left; -75.4 ps setup, -63.5 ps hold
top_route_17 the stage's own route with the trunk rule: no     legalization reach, slew repair
             overflow after 15 iterations; repair_design took  earlier
             52 minutes (2,366 buffers, 1,199 nets) and
             legalization stopped on one lockup latch
             (DPL-0036)
top_cts_18   trial: ungated register tree balanced to the      wider trial
             gated trees before the H-tree: one buffer out
top_cts_19   trial: also buffers at most 40 um apart, 30 um    adopted
             sink clusters: hold -12.1 ps, 227 buffers at the
             pins; setup -71.8 ps, TNS -2,925.2 ps
top_cts_20   trial: SRAM clock buffers beside their tree       taken back
             driver: the SRAMs climbed the whole tree
top_cts_21   trial: balance after the SRAM climb: removed      taken back
             buffers that fed gated trees too
top_route_18 the committed tree stage (as top_cts_19, with     see section 4
             slew repair), then routing
top_route_19 the routing stage alone: setup repair without     not finished (section 4)
             buffer removal, hold_fix.tcl at the pins
============ ================================================= ====================================

2 SRAM row and cut demand
=========================

With every pin channel 11.88 um wide, global routing overflowed only at the
two facing channels of the V group (runs top_route_14 and 15). The t and
L/D macros have 140 pins each against 523 on a 64 x 256 macro, so their
channels were cut to 5.4 um and the dO channels to 11.016 um, and the
spare width went to the four V channels, 21.06 um each, which leaves a
42.1 um gap in the middle of the V group (flow/floorplan.py; the die and
core are unchanged). A probe of the tree stage's database (top_route_16)
and the stage's own route with the trunk rule kept (top_route_17) then
both ended with no overflow after 15 iterations. The stage's route had an
overflow of 165 after five iterations and 35 after ten, at the edges of
the V channels (runs/top_route_17_overflow_5.png, the fifth iteration;
the router writes no report once nothing overflows).

flow/diag/cut_demand.tcl on the placed database of top_place_22, which is
top_place_21 again after the routing settings left config.mk, counted
1,247 nets across the band's centre cut and 1,529 at the worst cut (x =
325 um), against 1,241 and 1,509 on the first row (top_place_20). At the
worst cut 537 are driven by the broadcast, 295 by wire buffers, 230 by the
column drives and 98 by the fill port. The count is of nets whose box
crosses the cut in the band (24.3 um, 506 M4 and 379 M6 tracks); the band's
M2 and M3 and the free M6 and M7 above the SRAM row carry the rest.

3 Tree stage
============

Lockup latches. A latch between two tiles of a chain takes the launching
tile's clock (flow/abt_top/scan_stitch.tcl), but the tree builder had put
the 48 of them on the register tree, which at FF reached them at 616 ps
while the tile pin was at 208 ps: 13 latches after the west column's tiles
missed hold by up to 134.7 ps (run top_cts_14) and 214.1 ps (top_cts_15).
cts_pre.tcl now takes them off the tree and clock_htree.tcl hangs each on
its tile's leaf. The H-tree's leaves then reach the tile pins at 357.8 to
381.5 ps, against 343.0 to 359.3 ps without the latches.

Two trees at two corners. The tree builder treats the clock gates as
macros and builds one tree to them and one to the 356 ungated registers.
The ungated tree's long unbuffered runs kept their wire delay at FF while
the compact gated trees became 35% faster, so registers that were level at
SS stood 146 to 166 ps apart at FF, and repair_timing stopped with RSZ-0064
on scan and port paths between them (top_cts_16). With buffers at most
40 um apart and 30 um sink clusters (CTS_BUF_DISTANCE and
CTS_CLUSTER_DIAMETER, set in cts_pre.tcl), the ungated registers' FF to SS
ratio became 0.664 and the gated groups' 0.63 to 0.665 (top_cts_19, a
timing session on placement parasitics in build/scratch). The ungated tree
also came out 34 to 80 ps after the gated one at SS; clock_balance.tcl
takes delay buffers out in front of its root until the two means are
within half a buffer (three buffers, 79.9 ps to 10.3 ps in top_route_18).

Hold buffers. Timing repair after the tree stage added 10 hold buffers
and hold_fix.tcl 227 at the endpoints' pins in top_route_18, 237 in all
against 9,188 at W = 32. Three endpoints stay under the margin, all fill
port control registers fed from fill_valid (u_fill_port/phase[1] at
-12.9 ps, back_full at -6.1 ps, t_write at +2.8 ps), where the setup slack
(4.9, 0.1 and 42.5 ps) leaves no room for a delay buffer.

Setup. After the tree stage the flow reports -71.8 ps at SS, TNS
-2,941.4 ps. The worst endpoints are the enables of the fill port's four
clock gates and of the output FIFO's gates, driven from fill_valid and
out_ready within the cycle: a clock gate is clocked about 220 ps before its
registers, the depth of its subtree, so the enable has 833 - 415 - 220 ps
less setup and uncertainty, about 120 ps, from the port. The fill data
registers follow.

A timing trial on the database of top_cts_19 (placement parasitics, SS,
build/scratch, not committed) put BUFx4 delay buffers in front of the
clock pins of the eleven gates whose enables come from fill_valid and
out_ready. With two buffers (about 50 ps) the enables' slack went from
-55.6 to -74.9 ps to -8.1 to -25.4 ps, and the worst endpoint became the
dO SRAM's write data at -65.4 ps, since those registers are clocked later
too and the SRAMs are clocked 60 ps early for their 50 ps of hold. With
four buffers every enable met (+20.1 to +75.4 ps) and the worst slack fell
to -116.5 ps. Neither was taken into the flow; the enables stay open (design
review row D16).

4 Routing
=========

The committed tree stage of top_route_18 was followed by the routing
stage. Its global route kept the trunk's rule and ended with no overflow
after 15 iterations (16 minutes), at -246.7 ps setup on global-routing
parasitics. repair_design then took 325 s for 123 slew nets (52 minutes
for 1,199 in top_route_17, before the tree stage repaired slew), and
repair_timing lifted setup from -169.9 ps, TNS -35,525 ps, to -94.7 ps at
the fill port's gate enables, removing 634 buffers, among them hold
buffers of the tree stage. Its hold pass then found 1,472 endpoints, the
worst a fill data register at -150.7 ps, and mended them at about ten
endpoints a minute: after 1,440 iterations, about 115 minutes into the
pass, TNS had gone from about -30,000 to -7,822 ps, with the worst at
-142.5 ps. The run was ended there by hand, before detailed routing.

Run top_route_19 then ran the routing stage alone on the same tree stage
database, in a flow variant (build/flow/results/asap7/abt_top/v3), with
setup repair that keeps buffers (-skip_buffer_removal) and hold mended by
hold_fix.tcl at the endpoints' pins on global-routing parasitics
(flow/abt_top/global_route_congested.tcl). Its global route again ended
with no overflow (-246.7 ps setup before repair) and repair_design took
293 s. Its setup repair took 1,746 s, inserted 204 buffers and resized
1,717 cells, and ended at -94.6 ps with TNS -631.6 ps over 28 endpoints,
the worst at the fill port's gate enables, against -94.7 ps and TNS
-6,221 ps in top_route_18 with buffer removal. The run was stopped in the
incremental route after it, before hold_fix.tcl; its hold figures and its
database are not recorded.

5 Open, with the next steps
===========================

- Detailed routing of the top, then its final stage and a sign-off run.
  The routing stage is now split from detailed routing (Makefile), so a
  detailed route restarts from the saved 5_1_grt.odb.
- The routing stage's timing repair removed hold buffers of the tree stage
  (UnbufferMove), and its hold pass then mended about ten endpoints a
  minute on global-routing parasitics. The stage now repairs setup without
  buffer removal and mends hold with hold_fix.tcl at the endpoints' pins
  (run top_route_19, not finished).
- The port-driven clock-gate enables (design review row D16). Delaying
  those gates' clocks moves their registers too, and the dO SRAM's write
  data then misses (section 3). Those registers being later would also
  ease the SRAMs' write-data hold, for which the SRAMs are clocked 60 ps
  early; the SRAMs' address and enable pins (about ten a macro) could take
  hold buffers instead, and the advance be cut. Not tried.
- Flat insertion and skew: the H-tree reaches the tile pins at 357.8 to
  381.5 ps against the top's 300 ps share.
