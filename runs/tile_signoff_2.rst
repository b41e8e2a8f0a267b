.. ============================================================================
.. tile_signoff_2.rst
.. The tile rebuilt from the checkout, its setup ECO and sign-off
.. ============================================================================

=====================================================
Runs tile_route_2 and tile_signoff_2: tile rebuilt
=====================================================

1 Rebuild
=========

The databases of run tile_signoff_1 were lost with the machine. The tile
was built again from the checkout with `make NUM_CORES=6 views-tile-final`
(synthesis, floorplan, placement, tree, routing, final ECO and views).
Detailed routing took 1 h 40 min on six threads with a peak of 16.8 GB.
The final report gave setup −1.7 ps (TNS −3.5 ps) and hold +1.7 ps, and
the final ECO reported:

::

   final_eco: 14 delay buffers before 3 ungated registers, 5 swapped to SLVT, 25.0 ps after the mean
   final_eco: 0 input buffers swapped to RVT

The first build had swapped six chain buffers and four input buffers (run
tile_eco_1), so the rebuild did not repeat it exactly.

2 First sign-off run
====================

`make NUM_CORES=4 signoff-tile` failed the slack check; it was stopped
after the checks below, since the ECO was to change the database.

::

   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.001688 ns (at least 0), u_halfdot/s2_exponent[172]$_SDFF_PP0_/QN to u_halfdot/s3_emax[0]$_DFF_P_/D; 3 of 9661 endpoints miss, by 0.003482 ns in all

Lock, placement, size, structure, design, lvs, equiv, crossings,
electrical, parasitics, corners, routing and grid had passed.

3 Fix
=====

The final ECO's search session (flow/abt_tile/final_eco_find.tcl) now also
steps the combinational cells of every path within 2 ps of zero setup one
Vt faster, and takes a round back if hold falls under 1 ps:

::

   final_eco: setup round 0, 18 cells one Vt faster, worst setup 5.6 ps
   final_eco: 18 cells swapped for setup

The final report then gave setup +5.6 ps and hold +1.7 ps.

4 Sign-off
==========

`make NUM_CORES=8 signoff-tile` (build/signoff/abt_tile) took 27 minutes:

::

   SIGNOFF PASS abt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its figures: setup +2.0 ps at SS and hold +1.7 ps at FF (func mode), clock
skew 45.7 ps, port skew 29.6 ps, static drop 0.202%, power 23.69 mW in the
workload.
