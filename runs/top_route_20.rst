.. ============================================================================
.. top_route_20.rst
.. The top's routing stage with hold mended at the pins, and a gate copy trial
.. ============================================================================

=====================================================
Runs top_cts_22 and top_route_20 to top_route_22
=====================================================

1 Runs
======

All runs start from the committed tree stage of the W = 16 top (the
database of run top_route_18's tree stage, build/flow/results, made by
make cts-top) with the routed tile's views (run tile_signoff_4). The
routing stage is make route-top (flow/abt_top/global_route_congested.tcl,
then detailed routing). Timing figures are the flow's, on placement or
global-routing parasitics, at SS for setup and FF for hold, not sign-off's.

============ ================================================= ====================================
Run          Result                                            Next step
============ ================================================= ====================================
top_cts_22   trial: the ten port-enabled clock gates of        not taken (section 2)
             core_clk copied, at most 32 registers a copy:
             enables -56.1 ps (-71.8 before), fill data
             -75.8 ps, TNS -6,050 ps (-2,941 before)
top_route_20 routing stage: no overflow; setup repair          hold_fix.tcl reads the setup slacks
             without buffer removal -94.6 ps; hold_fix.tcl     first and inserts on placement
             inserted nothing in 30 minutes; ended by hand     parasitics
top_route_21 same: hold_fix.tcl crashed the stage (signal      paths read before any timing query
             11 in getProperty) after setup repair
top_route_22 same, with the checkpoint after setup repair:     the hold step (section 4)
             1,404 hold endpoints, 3,586 buffers; then
             -252.6 ps setup, -50.0 ps hold and overflow in
             the incremental route; detailed routing
             started and ended by hand
============ ================================================= ====================================

2 Clock-gate copies (top_cts_22)
================================

The enables of the fill port's and the output FIFO's clock gates follow
fill_valid and out_ready within the cycle, and a gate is clocked about
220 ps before its 256 to 263 registers (design review row D16).
flow/abt_top/clock_gate_split.tcl copies each such gate of core_clk until
no copy drives more than 32 clock pins, the registers split by place
(k-means), each copy with its own enable buffer beside it, and puts each
copy at its cluster's centre. It ran after cts_pre.tcl in a flow variant
(build/scratch, not committed: FLOW_VARIANT with PRE_CTS_TCL and
POST_CTS_TCL on the command line; the POST hook also held the copies'
enable nets during repair). The first try stopped at once in repair_timing
with RSZ-3006: the shared enable net fed only held gates, so no buffer
could go before its loads; the enable buffers were added for that.

Ten gates were copied into 89 (79 copies): the fill port's four (do, ld,
t, v) and the FIFO's head gate and entry gates 0 to 4. The copies were
clocked later, and the enables' worst slack went from -71.8 to -56.1 ps at
SS after the tree stage. But the copies' registers were clocked 663 to
765 ps from the pin, a spread of 100 ps between copies of one gate, against
618 to 684 ps over all gated groups before, and the enable now crosses
the 130 to 175 um over which each gate's registers lie. The fill data
paths then missed by up to 75.8 ps, and 290 endpoints missed against 155
(TNS -6,050.2 ps against -2,941.4 ps); hold ended at +0.6 ps. The copies
move the enable's spread from the clock tree onto a signal net of the same
length, so they gain little. Not taken.

3 Routing stage
===============

The stage's global route ended with no overflow after 15 iterations in
each of the three runs (about 18 minutes, after 4 to 4.5 minutes of pin
access), at -246.7 ps setup and -94.5 ps hold on global-routing
parasitics, TNS -53,339.8 ps. repair_design then took 259 to 336 s, and
setup repair without buffer removal 1,664 to 1,834 s, which ended at
-94.6 ps, TNS -631.6 ps over 28 endpoints in top_route_20 (the worst at
the fill port's gate enables).

hold_fix.tcl then ran on global-routing parasitics. In top_route_20 it had
inserted nothing after about 30 minutes: a stack of the running process
(gdb) showed each insert_buffer routing the changed nets again
(GlobalRouter::updateDirtyRoutes under IncrementalParasiticsGuard). The run
was ended by hand. hold_fix.tcl now reads each endpoint's setup slack
first and inserts on placement parasitics. In top_route_21 the stage then
crashed with signal 11 in sta::Properties::getProperty on a path, since a
setup query between the path reads had invalidated the paths. The paths
are now all read before any query; a scratch session took the changed
branch through 33,733 insertions on the tree stage's database in 23 s,
with placement parasitics standing in and a 40 ps margin to make
endpoints (build/scratch, not committed). The stage now also writes a
checkpoint after setup repair (5_1_grt_setup.odb).

In top_route_22, hold_fix.tcl found 1,404 endpoints under its 6 ps margin
and inserted 3,586 buffers; five endpoints were left for want of setup
slack (u_fill_port/do_write_data[80] at -26.9 ps, back_full at -10.8 ps).
Legalizing them moved 42,555 cells by 43,391 um in all (0.8 um on average,
18.2 um at most; HPWL +2%), since the region legalization spreads every
cell, and the incremental route after it ended with congestion (GRT-0115)
at 69 gcells (60 one track over, 7 two, 2 three; congestion.rpt), 59 of
them at x = 108 to 131 um in the band, among nets of the new buffers at a
dO SRAM's write data. On its parasitics the stage ended at -252.6 ps
setup, TNS -28,609.5 ps, and -50.0 ps hold. Detailed routing was started
on that route and ended by hand in its first iteration (section 5).

4 Hold after the global route
=============================

A scratch session (build/scratch, not committed) routed the checkpoint
of top_route_22 after setup repair (5_1_grt_setup.odb) again with the
stage's arguments and timed it on global-routing parasitics: -128.3 ps
setup and -130.7 ps hold, 1,091 endpoints under 6 ps, 851 of them
negative and 108 under -50 ps. 540 start at fill_data and end at the fill
port's t, v and dO write data and L/D registers (the worst
u_fill_port/v_write_data[234] at -130.7 ps), 135 at the dO SRAMs' write
data, and 66 at the broadcast's t data.

The worst path is the clock's, not the data's: the register is clocked
at 821.6 ps, about 150 ps after its neighbours, through the tree
builder's leaf clkbuf_leaf_8 of the fill port's v gate, which drives 24
registers over 137.4 um of half-perimeter with 70.6 fF; the last wire
adds 81.8 ps at a slew of 260.9 ps. The t and dO gates have such a leaf
too (157.9 and 117.8 um, 24 registers each); the other 134 leaves span
29.1 um on average. The three leaves are already so in the tree stage's
database (4_cts.odb), where placement parasitics hide most of their
delay. The hold step of top_route_22 padded the data paths of those
registers' neighbours instead, 3,586 buffers in all.

flow/abt_top/clock_leaf_split.tcl splits a leaf whose sinks span more
than 60 um into groups by place and gives each group but the first a copy
of the leaf buffer, from the same input net, at the group's centre. In a
tree stage trial of the same placement (top_cts_23, build/scratch) it
split the three leaves into 15 groups (12 copies), the widest 55.8 um.
After the tree stage that trial reported -93.4 ps setup, TNS -8,685 ps,
and -16.5 ps hold on placement parasitics, against -71.8 ps, -2,941 ps
and -13.2 ps without it; its worst setup path is a fill data input whose
placement input buffer (BUFx2, 27.7 fF, 183 ps slew) and the hold buffer
after it take 234 ps, at a register on an unsplit leaf, as in the runs
before, and the routing stage's setup repair has mended such paths
(section 3).

A global-routing probe of that trial's database (top_route_23,
build/scratch, the stage's route without its repairs) ended with no
overflow, at -223.4 ps setup and -71.7 ps hold before any repair, against
-246.7 ps and -94.5 ps for the committed tree stage's route before repair
(section 3); 763 endpoints were under 6 ps, 558 of them negative and 18
under -50 ps, 334 of them from fill_data. The worst,
u_fill_port/v_write_data[61] at -71.7 ps, is now clocked late through the
level above the split leaves: clkbuf_1_0__f of the v gate drives ten
loads, 51.8 fF, in 93.3 ps at a slew of 96.5 ps, and its leaf 30
registers in 99.3 ps. The fill port's t, v and dO trees, each 263
registers over 130 to 175 um, are too weak for their spread on routed
parasitics at every level, not only at the three leaves. The split is not
in the flow (clock_leaf_split.tcl is committed as the trial's script and
is not sourced).

5 Detailed routing
==================

Detailed routing of top_route_22 (make route-top, 12 threads) started on
the congested global route. Its first iteration had 12,938 violations at
10% after 5 minutes and 60,743 at 50% after about 40 minutes. It was ended
there by hand, since the route below it was congested and its timing was
-252.6 ps; no routed database of the W = 16 top exists.

6 Open, with the next steps
===========================

- The hold step of the routing stage. hold_fix.tcl pads data paths at
  1,404 endpoints whose misses come mostly from the clock: the fill port's
  gated trees are late at some registers on routed parasitics (section
  4). Its 3,586 buffers and the legalization that spreads every cell made
  the route congested. Next: rebuild the fill port's three gated trees
  stronger (larger buffers, or more levels for their 130 to 175 um) and
  check on global-routing parasitics which layers the clock nets take,
  since the tree stage estimates clock wires at M5 (see below); then
  legalize only the new cells in the hold step.
- A probe of the committed tree stage's database routed with
  set_routing_layers -clock M4-M7 given again (top_route_24, scratch)
  gave the same usage and the same -246.7 ps and -94.5 ps before repair
  as the stage's own route, so the clock layer range was already in
  force; the global route's guides of the v gate's leaf nets still lie
  mostly in M2 gcells (42 of 85 guide boxes of clknet_leaf_1, top_route_23), which
  is not yet explained.
- The port-driven clock-gate enables (design review row D16): the copies
  of top_cts_22 gained 15.7 ps at the cost of the data paths.
- The routing stage's stamp (top_grt.done) is set for top_route_22, so
  make route-top would start detailed routing on its congested route; the
  stage is to be run again once the hold step changes.
