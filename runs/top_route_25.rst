.. ============================================================================
.. top_route_25.rst
.. The top's hold stage on its own, and the fill port's gated trees clustered
.. again
.. ============================================================================

=====================================================
Runs top_route_25 to top_route_27 and top_cts_24
=====================================================

1 Runs
======

Timing figures are the flow's, on placement or global-routing parasitics,
at SS for setup and FF for hold, not sign-off's, unless a section says
otherwise. Scratch sessions ran from build/scratch and are not committed.

============ ================================================= ====================================
Run          Result                                            Next step
============ ================================================= ====================================
top_route_25 hold stage (global_route_hold.tcl, commit         detailed routing of this route
             0fa3992) from top_route_22's setup checkpoint:    (section 4)
             1,091 endpoints, 2,629 buffers, no standing cell
             moved; route again from the start: overflow 13,
             -121.6 ps setup, -43.4 ps hold
top_cts_24   tree stage with the fill port's t, v and dO       taken into the flow (commit
             leaves clustered again by                         ace5b86)
             clock_leaf_recluster.tcl: -71.9 ps setup, TNS
             -3,656.4 ps, -13.2 ps hold, 229 hold buffers
top_route_26 global-routing probe of top_cts_24 before repair: the routing stages on it
             no overflow, -238.7 ps setup, -38.8 ps hold, 662  (top_route_27)
             endpoints under 6 ps (-246.7 ps and -94.5 ps for
             the tree stage before, run top_route_24)
top_route_25 detailed routing of the hold stage's route, 10    ended by hand after its second
             threads: 103,268 violations after the first       iteration (section 6)
             iteration (70 min), 81,072 after the second
             (79 min)
top_route_27 routing stages of top_cts_24 (variant d17): setup the global route's layer
             stage -161.7 ps; hold stage: 82 hold buffers      adjustments (section 6)
             taken out, 1,776 put in, final route overflow
             18, -240.1 ps setup, -43.4 ps hold
top_cts_25   tree stage with the port-enabled clock gates      taken into the flow (commit
             moved down to their leaves                        9275b82); its routing stages run
             (clock_gate_leaves.tcl): -34.0 ps setup, TNS      as top_route_29
             -2,257.2 ps, -19.2 ps hold, 245 hold buffers
top_route_28 global-routing probe of top_cts_25 before repair: repair in the routing stages
             overflow 18, -205.1 ps setup at the t gate's
             leaf enables, -46.4 ps hold, 626 endpoints under
             6 ps
top_route_29 routing stages of top_cts_25 (variant d16c):      the global route's layer
             setup stage -159.4 ps at a dO SRAM's address,     adjustments (section 6)
             leaf enables -57.6 ps at worst; hold stage 78
             buffers out, 1,347 in, final route no overflow,
             -171.4 ps setup, -42.4 ps hold
============ ================================================= ====================================

2 Hold stage (top_route_25)
===========================

The routing stage is now two stages. global_route_congested.tcl routes
the tree stage's database, repairs slew, capacitance and setup, and writes
5_1_grt_setup.odb. global_route_hold.tcl starts from that database, routes
it again, pads the hold endpoints (hold_fix.tcl), locks every cell that
stood before while the new buffers are legalized, and routes the whole top
again from the start (not incrementally). The first stage was not run
again: its database is top_route_22's checkpoint, written by the same
code before the split, and its stamp was set by hand.

Figures of the hold stage (flow log 5_1_grt.log):

- First route of the checkpoint: overflow 8 (2 horizontal, 1 vertical
  gcell at the maximum), 20 min 29 s; -128.3 ps setup, -130.7 ps hold,
  TNS -14,204.4 ps.
- hold_fix.tcl: 1,091 endpoints under 6 ps, 2,629 buffers (BUFx2, RVT);
  12 endpoints left for want of setup slack, the worst
  u_output_fifo/out_last at -13.6 ps hold (38.6 ps setup).
- Legalization: 2,629 cells moved, 0.3 um on average; no locked cell moved.
  The stage's message counted 15,630 "new cells", since it also counted
  the fixed cells (taps, macros); the message now counts only placed cells.
- Second route: overflow 13 (M2 1, M3 5, M4 3, M6 3, M7 1), 14 min 16 s;
  -121.6 ps setup, TNS -14,645.9 ps, -43.4 ps hold.

The script was edited while the stage ran (the message above), and
OpenROAD reads its script as it goes: the stage's last command was read
shifted and failed ('invalid command name "fs_write_sdc"') after the
database, SDC and guides had been written. The stamp was set by hand for
the content that ran except that message.

A scratch timing session of the stage's database (global-routing
parasitics) listed the setup misses: of the worst 400, 109 end at SRAM
inputs (the dO SRAM's write data the worst, -121.6 ps) and 255 at the fill
port's t, v, dO and L/D data registers from fill_data. The worst path
carries eleven hold buffers (repair_timing's, from the tree stage) between
the dO write data register and the SRAM pin, and the SRAM's clock pin
(clock_sram1_buffer, 135.3 ps into 33.0 fF) is clocked 204 ps before the
register at SS. 95 hold endpoints were negative, the worst
u_fill_port/v_write_data[206] at -43.4 ps; 33 at the merge lanes and 25
at the broadcast's held t data.

3 Gated trees clustered again (top_cts_24, top_route_26)
========================================================

The tree builder clustered the fill port's gated trees by size and
diameter (CTS-0204: size 30, diameter 30 um) into nine leaves of 30
registers and a last one of 24, which took what was left over and spans
118 to 158 um. clock_leaf_recluster.tcl, sourced first in cts_post.tcl,
clusters every sink of a gated tree whose widest leaf spans more than
60 um again by place (k-means, one cluster for each 16 sinks), keeps the
leaf buffers, adds copies (BUFx8, LVT) at the clusters' centres, deals the
clusters to the two buffers of the level above in order along x and moves
each of those to the centre of its clusters. Each of the three trees
got 17 leaves of 7 to 29 registers over 4 to 20 um (tree stage log
4_1_cts.log of variant d17).

+------------------------------------+-----------------------+-----------------------+
| Figure                             | tree stage before     | top_cts_24            |
+====================================+=======================+=======================+
| tree stage setup, TNS              | -71.8 ps, -2,941 ps   | -71.9 ps, -3,656.4 ps |
+------------------------------------+-----------------------+-----------------------+
| tree stage hold, hold buffers      | -13.2 ps, 237         | -13.2 ps, 229         |
+------------------------------------+-----------------------+-----------------------+
| global route before repair:        | 0, -246.7 ps,         | 0, -238.7 ps,         |
| overflow, setup, hold              | -94.5 ps              | -38.8 ps              |
| (top_route_24, top_route_26)       |                       |                       |
+------------------------------------+-----------------------+-----------------------+

In top_route_26, 662 endpoints were under 6 ps and 407 negative; 174 end
at the t data registers, 154 at SRAM inputs, 93 at the merge lanes, 32 at
the v and 21 at the dO write data registers. The worst setup paths before
repair are the t SRAM's write data from u_fill_port/t_word (-238.7 ps).

4 Routing stages of top_cts_24 (top_route_27)
=============================================

The committed stage scripts of commit 62887ab ran from build/scratch on a
flow variant (d17) with four threads.

- Setup stage (global_route_congested.tcl): first route with no overflow,
  -238.7 ps setup and -38.8 ps hold before repair; repair_design 278 s;
  setup repair 1,469 s; then -161.7 ps setup, TNS -6,063.3 ps, -71.1 ps
  hold. Base's setup stage had ended at -94.6 ps (run top_route_20).
- Hold stage (global_route_hold.tcl): first route overflow 7, -99.3 ps
  setup, -92.9 ps hold, TNS -6,773.0 ps. hold_trim.tcl took out 82 hold
  buffers (1,234.8 ps of fast-corner delay) and put one back; WNS stayed
  at -99.3 ps. hold_fix.tcl put 1,776 buffers at 947 endpoints and left
  two (2,629 in top_route_25); no locked cell moved. Final route: overflow
  18 (M2 3, M3 2, M4 5, M5 2, M6 6), 22 min 29 s; -240.1 ps setup, TNS
  -9,179.2 ps, -43.4 ps hold. A scratch timing session of the final
  route put the worst three endpoints on fill_data[254] (-240.1 ps at
  u_fill_port/do_write_data[254]): its last repeater (BUFx16f, SLVT)
  drives three registers over 64.4 fF, and the farthest sees an 830.9 ps
  slew and 276.0 ps of wire. Repair had buffered that net on the setup
  stage's route; the hold stage's route from the start laid it out
  otherwise, and nothing repairs after that route. The next worst are the
  dO SRAM's write data (-112.8 ps) and the v gate's enable (-101.3 ps).

5 Clock gates at the leaves (top_cts_25, top_route_28)
======================================================

clock_gate_leaves.tcl (design review row D16, third attempt) runs after
clock_leaf_recluster.tcl in the tree stage. Each clock gate of core_clk
whose enable an input port reaches within the cycle is moved down to its
tree's leaves: every leaf buffer below it becomes an ICGx4 (LVT) with the
gate's enable and test enable, in its place and on its nets, and the gate
becomes a BUFx8. The ten port-enabled gates went down to 114 leaves (the
fill port's t, v and dO gates to 17 each, its L/D gate and the output
FIFO's six gates to 9 each).

The first start of the trial stopped in repair with RSZ-3006: the stage
held every clock gate (dont_touch), and the resizer refuses a buffer
before a held pin. The leaf gates are now left free (abt_held_clock_gates
in clock_gate_leaves.tcl, used by the tree stage and both routing
stages).

+------------------------------------+-----------------------+-----------------------+
| Figure                             | top_cts_24            | top_cts_25            |
+====================================+=======================+=======================+
| tree stage setup, TNS              | -71.9 ps, -3,656.4 ps | -34.0 ps, -2,257.2 ps |
+------------------------------------+-----------------------+-----------------------+
| tree stage hold, hold buffers      | -13.2 ps, 229         | -19.2 ps, 245         |
+------------------------------------+-----------------------+-----------------------+
| global route before repair:        | 0, -238.7 ps,         | 18, -205.1 ps,        |
| overflow, setup, hold              | -38.8 ps              | -46.4 ps              |
| (top_route_26, top_route_28)       |                       |                       |
+------------------------------------+-----------------------+-----------------------+

In the tree stage the worst setup endpoint is a fill data register
(u_fill_port/do_write_data[248]), no longer an enable. On the global
route before repair, nine of the t gate's leaf enables are the worst
(-205.1 ps): a scratch timing session of the probe's database showed the
enable's last buffer (BUFx24, SLVT) driving ten leaf gates over 54.4 fF,
with a 642.9 ps slew and 213.4 ps of wire at the farthest gate, whose
setup time then came to 113.7 ps. The leaf gates are clocked 160 ps later
than the gate was (1,403.5 against 1,243.3 ps in top_route_25's route),
so a repaired enable net is expected to close, which the routing stages
(top_route_29) are to show. The probe's 626 hold endpoints under 6 ps
(374 negative) compare with 662 (407) for top_cts_24.

5.1 Routing stages of top_cts_25 (top_route_29)
------------------------------------------------

Copies of the stage scripts of commit 9275b82 ran from build/scratch on a
flow variant (d16c) with four threads. The setup stage ended at
-159.4 ps setup, TNS -3,319.2 ps and -77.4 ps hold (flow log); its setup
repair took 732 s (1,469 s in top_route_27). A scratch timing session of
its database, with the routes that it holds, listed the worst setup
endpoints: a dO SRAM's address from the fill port's write address register
(-159.4 ps), fill data registers (-119.2 ps), and the t SRAM's write data
from u_fill_port/t_word (-119.0 ps). Of the 200 worst endpoints, 50 are
leaf gate enables, the worst -57.6 ps at the v gate's leaves (-94.6 ps at
the gates themselves after top_route_20's setup stage).

The hold stage (its copy from before commit d353c56, without the repair
after the last route): the first route of the setup stage's database
ended with no overflow, at -194.7 ps setup, -98.4 ps hold and TNS
-3,933.6 ps. hold_trim.tcl took out 78 buffers and put none back (TNS
-2,954.6 ps, WNS unchanged). hold_fix.tcl put 1,347 buffers at 799
endpoints and left 17 for want of setup slack, the worst
u_fill_port/v_write_data[119] at -8.5 ps; no locked cell moved. The
route from the start then ended with no overflow, at -171.4 ps setup,
TNS -6,206.4 ps and -42.4 ps hold. Its worst paths were not read in this
run. The database (variant d16c, build/flow, not committed) is the first
W = 16 top whose final global route has no overflow; it is not the
committed flow's, which also repairs after that route.

6 Detailed routing (top_route_25)
=================================

Detailed routing of top_route_25's hold stage (make route-top, 10
threads) ran two iterations and was ended by hand:

============ ============ ========================================================
Iteration    Violations   Note
============ ============ ========================================================
0            103,268      70 min; 12,938 at 10% in top_route_22, 7,928 here
1            81,072       79 min
============ ============ ========================================================

After the first iteration, shorts and end-of-line keep-out made up most
of them, on M2 to M5 (M4: 7,048 shorts and 14,705 eolKeepOut; M2: 9,947
and 9,099; M3: 8,334 and 9,584). The tile's detailed route had 9,281
violations after its first iteration and 1,193 after its second, and
ended clean.

A 5.4 um bin count of the route's standard cells (a scratch session) gave
the top 31 bins at 90 to 100% and 4 over 100% of about 750 occupied bins;
the tile, which routes clean, has 9 and 1 of about 330. Local density is
not much higher than the tile's. The global route of the top keeps back
less of each layer than the platform does (grt_pre.tcl: 0.15 on M2, 0.10
on M3, 0.05 on M4 to M7, against 0.25), which let it end without
overflow, and detailed routing then finds less room than the global route
counted.

Two global-routing probes of top_route_27's final database (scratch
sessions, the stage's arguments, four threads each) measured the overflow
with more of each layer kept back. The figures are the congestion reports
after ten iterations (GLOBAL_ROUTE_ARGS writes one every five):

============================= ================= ============== ===================================
Adjustments                   Congested gcells  Overflow sum   Where (y of the gcells)
============================= ================= ============== ===================================
0.25 on M2 to M7 (platform's) 2,130             3,425          1,766 at 320 to 360 um, 277 at 280
                                                               to 320 um
0.25 M2, 0.20 M3, 0.15 M4-M7  598               908            517 at 320 to 360 um, 78 at 280 to
                                                               320 um
============================= ================= ============== ===================================

The second probe did not reach zero overflow in 15 iterations: the router
then took the clock trunk's rule off some nets and started again. Both
sessions were then ended by hand, the first during its 13th iteration. The congested gcells lie in the band
(about y = 325 to 350 um), among the V and t capture buses, the V read
data and the fill port's nets. With the capacity that detailed routing
can use, the band's 24.3 um do not carry its nets: flow/floorplan.py sizes
the band for the 618 bus nets across its centre cut on M2 and M4 at 70%
use, and leaves out the band's own local nets and the tracks that pin
access takes. runs/top_route_27_overflow_platform.png draws the first
probe's overflow (flow/diag/congestion_map.py, 4 um bins, horizontal red,
vertical blue): two clusters in the band, at x = 80 to 200 um and 240 to
360 um (1,597 and 1,805 of the 3,425 overflow).
