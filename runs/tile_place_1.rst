.. ============================================================================
.. tile_place_1.rst
.. First placement of the tile
.. ============================================================================

======================================
Run tile_place_1: first tile placement
======================================

1 Setup
=======

The tile was synthesized from the RTL with LVT and RVT cells (LVT first),
hierarchical mapping, no full-adder map and the ABC area script. The die of
132.624 x 86.94 um came from flow/floorplan.py at 58% utilization (6,684 um²
of cells with scan, 11,313 um² of core). The stock place stage followed,
which repairs slew and capacitance but not setup.

2 Result
========

Synthesis gave 51,718 cells and 5,199 flip-flops, all swapped to SDFH after
floorplan. The floorplan repair reached a WNS of +0.042 ps on the
unplaced netlist. After detailed placement the SS corner read as follows.

::

   detailed place report_wns
   wns max -148.29
   detailed place report_tns
   tns max -16448.65

The 283 failing endpoints sit in four units:

========== ========= ==============
Unit       Endpoints Worst (ps)
========== ========= ==============
u_exp      111       −148.3
u_halfdot  114       −92.1
u_x_sub    29        −104.6
u_u_sub    28        −82.0
u_dp_add   1         −22.9
========== ========= ==============

The worst path runs from u_exp/s2_fixed[10] to u_exp/coefficient_a1[14]
through 28 cells. About 130 ps of it is placement buffers on a fanout-7 net
and wire, which the floorplan estimate did not see.

3 Cause and fix
===============

Two causes combine. The exp, subtract and half-dot stages are deep for
833 ps, and the place stage never repairs setup after the wires are known.
The fix on the flow side adds setup repair after detailed placement
(flow/repair_placed.tcl) and gives repair the SLVT cells, which synthesis
still may not use. The stage depth in u_exp is reported to the unit's
owner. Run tile_place_2 has the result.

4 Not checked
=============

Hold, clock tree and routing were not run. The early sign-off check of this
database failed only on the missing tile port budgets in the sign-off
configuration, which were then added.
