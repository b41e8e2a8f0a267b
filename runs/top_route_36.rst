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
