.. ============================================================================
.. top_signoff_1.rst
.. First finished top layout and its sign-off runs
.. ============================================================================

===================================================
Run top_signoff_1: first sign-off of the top layout
===================================================

1 Run
=====

The finishing stage (`make final-top`) ran on the routed database of run
top_route_12, whose detailed routing had ended after its first pass with
343,928 violations. It wrote 6_final.odb, the SPEF, the netlist and the
merged GDS with the tile's GDS in 9 minutes on 14 threads, and
`make views-top-final` wrote the top's LEF and one Liberty view for each
corner, each corner in a session of its own. `signoff run` then ran on the
top in groups, each with its own output folder: timing, layout, logic,
power and drop, DRC and LVS, and the three power workloads. The function
checks (design, bench, coverage, mutants) had passed on the same RTL in the
previous run of that group and were not repeated.

.. image:: top_signoff_1.png

2 Results
=========

The following table gives every check of the top.

============ ======= ==================================================================
Check        Result  Figure
============ ======= ==================================================================
lock         pass
size         pass    23,866 synthesized cells
gatesim      pass    24 of 24 items
equiv        pass
rtl          pass
structure    pass    after scan_mode was listed as an unread input (section 3.3)
crossings    pass    after the core to ring crossings were listed (section 3.3)
placement    pass    cell area 7,100.6 um², die 251,300 um²
macros       pass
grid         pass
routing      open    0 of 46,212 nets open, 105,848 shorts, rule violations on M2 to M7
antenna      n/a     the kit has no antenna rules
power        pass    513.89 mW (full workload)
ir           fail    VDD 2.23%, VSS 2.15% (limit 1.7%)
drc          fail    511 of 2,552 windows read, 24 of 27 rules fail
lvs          fail    1,128 shorts between nets
corners      pass
parasitics   pass
slack        open    setup −1,461.4 ps, hold −332.2 ps (func, SS)
clocks       open    port skew 312.2 ps at SS, clock slew 303.8 ps at TT
electrical   fail    4,176 pins over the slew limit, 27 over capacitance (SS)
sdc          pass
constrained  pass
exceptions   pass
============ ======= ==================================================================

3 Violations by class
=====================

3.1 Routing, DRC and LVS
------------------------

All three come from the one cause. Detailed routing ended after its first
pass, and its shorts and spacing errors stand in the layout. The routing
check counts them by rule (the largest are shorts on M2 to M4, end-of-line
keep-outs on M2 to M4 and cut spacing on V3 and V4), the DRC deck finds the
same shapes as bends and spacing errors on M4 to M6 and their vias, and LVS
sees each short as two nets joined:

::

   fail rule/M4.AUX.3: 9452 of 'M4 may not bend' at (294.50, 377.18)
   fail rule/M4.S.2: 9162 of 'Min. horizontal spacing between M4 : 40nm'
   fail rule/V4.S.1-2-3: 4595
   fail shorts: 1128 shorts: VDD to VSS to _007_ to _008_, ...

The markers lie in the band under the V macros, between x = 250 and 350 um
(runs/top_route_9.rst, section 6). Of the detailed router's markers there,
most touch nets of the fill port and the broadcast, and of the buffers that
repair added to them. The DRC check reads a sample of 511 windows, so its
counts are a fifth of the die's.

3.2 Timing
----------

The worst setup path is the fill port's write data to the far dO macro,
through a hold buffer that drives the long net:

::

   0.9229 ^ u_fill_port/do_write_data[246]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1.4185 ^ hold13679/Y (BUFx2_ASAP7_75t_R)       132.3 fF  1.087 ns slew
   2.5191 ^ load_slew5303/Y (BUFx16f_ASAP7_75t_R)

The hold buffers were added at the tree stage, the net was lengthened by
the detours of global routing, and the routing stage repairs nothing after
it (SKIP_INCREMENTAL_REPAIR = 1). 5,781 of 18,576 endpoints miss setup at
SS. The slew misses have the same cause: the worst are the enables of the
row gates (2.56 ns at SS). Hold misses by up to 332.2 ps at 586 endpoints
at SS and 1,924 at FF, on scan inputs fed from the row capture registers.
In shift mode, the job configuration's bounded path to the column drive
registers misses its 833 ps bound by 633.4 ps.

3.3 Listing
-----------

Two checks failed on entries that the configuration lacked, and passed once
they were added: the core to ring crossings (four single-bit synchronizers,
the core's reset status and the job configuration taken under the
synchronized request), and scan_mode, which the top does not read.

3.4 Clocks
----------

The fill port's L/D word registers are clocked at 1,113 ps against the
port registers' mean of 801 ps at SS, and 1,291 of the 1,311 port registers
are more than 41.7 ps from the mean. The lockup latch of chain 11 sees a
303.8 ps clock slew at TT.

3.5 Supply drop
---------------

The bump feed points of the first drop run lay off the M9 straps, because
pdngen starts the strap pattern with VSS and counts the offset from the
core's corner. flow/bumps.py now reads the offset from the grid script. The
drop is 15.6 mV (2.23%) on VDD in tile 4 and 15.0 mV (2.15%) on VSS in tile
14, against 1.7%.

4 Power
=======

The following table gives the power of the three workloads. The top's
power check counts each tile at the 23.69 mW of the tile's own full-load
run in every workload, so the top's figures hold 379.0 mW of tile power
that does not change with the workload.

========= ============ ============ =========================
Workload  Tile (mW)    Top (mW)     Top less 16 tiles (mW)
========= ============ ============ =========================
full      23.688       513.89       134.88
partial   11.595       503.26       124.26
idle      0.398        460.04       81.04
========= ============ ============ =========================

5 Trial with a lower band density
=================================

Run top_route_13 placed the band and the west strip at 45% in place of 85%
(flow/abt_top/regions.tcl in a scratch checkout), and was stopped after
global routing:

=================== ============== ==============
Figure              top_route_11   top_route_13
=================== ============== ==============
Setup after tree    −134.6 ps      −161.3 ps
Setup TNS           −39.4 ns       −86.2 ns
Hold after tree     −111.0 ps      −184.0 ps
Overflow            36,392         40,995
Wire length         2,612,002 um   2,994,264 um
Overflow, band      20,761         10,381
Overflow, SRAM row  10,055         22,846
=================== ============== ==============

.. image:: top_route_13_overflow.png

Spreading the band halved its overflow and removed almost all the vertical
overflow on M3 and M5, but the longer horizontal wires of the fill port and
the broadcast moved onto M4 and M6 over the SRAM row, so the total rose.
The change is not taken.

6 Flat timing and insertion
===========================

flow/metrics/insertion.tcl read both final netlists and every SPEF at SS in
func mode. Every flip-flop is clocked 679.6 to 1,173.8 ps after the block
pin, against 595 ps, and the skew over all of them is 494.2 ps against
100 ps:

::

   all flip-flops      679.6 to 1173.8 ps, skew 494.2 ps
   FAIL clock_insertion_max: 1173.8 ps, bar at most 595.0 ps
   FAIL clock_skew: 494.2 ps, bar at most 100.0 ps

flow/metrics/flat_timing.tcl at SS in func mode agrees with sign-off's
timing of the top on the tiles' views, and adds the paths across the tile
edges:

::

   FIGURE flat_setup_func_SS_wns_ps -1461.4
   FIGURE flat_setup_func_SS_into_tiles_ps -684.4
   FIGURE flat_setup_func_SS_out_of_tiles_ps -68.8
   FIGURE flat_hold_func_SS_wns_ps -332.2
   FIGURE flat_hold_func_SS_into_tiles_ps 142.4
   FIGURE flat_hold_func_SS_out_of_tiles_ps -171.1

No register pin is untimed. The run took about 48 minutes on the 1,020,123 leaf
instances. The runs at FF and in shift mode, and the utilization, Vt,
gating, latency and power ratio steps of flow/metrics/final.sh, had not run
to the end when this record was written.
