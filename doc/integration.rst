.. ============================================================================
.. integration.rst
.. Hand-off views and integration notes of Mosbachite-ABT
.. ============================================================================

================================
Mosbachite-ABT integration notes
================================

1 Design
========

Mosbachite-ABT is the attention-backward score-gradient block of one tensor
cluster. It takes score tiles as fill packets from the fabric, streams {dS,
P} pairs to the tensor engine and is configured over the accelerator's
register ring. The chip sees one macro, abt_top (511.92 x 403.65 um on
ASAP7, flow/floorplan.py), which contains 16 instances of the hardened tile
abt_tile (118.8 x 77.22 um) and 13 SRAM macros. Both levels are handed off,
because the top's netlist and SPEF leave the tiles as instances of
abt_tile.

The RTL is at W = 16 products per tile per cycle. The top's ports, the fill
packet and the output beat are the same as at W = 32, and a score tile now
takes 1,024 core_clk cycles. The layouts of both levels are being rebuilt
at W = 16, so every figure below that was measured on a layout comes from
the W = 32 layouts and is marked so. The block is not signed off (section
11).

2 Hand-off views
================

make handoff writes the views of both levels into build/handoff/abt_tile
and build/handoff/abt_top. It takes the layout, netlist, LEF and Liberty
from the final database of each level and the views written from it, the
SPEF from the sign-off run of that database, and the SDC from constraints/.
It stops if either level's sign-off run in build/signoff was made on
another database, and ends with a check that names every view that is
missing or empty and fails if there is one. make signoff builds both
levels, runs sign-off on them and then writes the views. The following
table lists the views of one level (LEVEL is abt_tile or abt_top).

=========================== ============================================ ==============================
File                        Source                                       Made by
=========================== ============================================ ==============================
LEVEL.gds                   6_final.gds, the level's final layout        make final-tile, final-top
LEVEL.v                     6_final.v, the netlist of the final          make final-tile, final-top
                            database
LEVEL.lef                   abstract of the final database               flow/abt_tile/views.tcl,
                                                                         flow/abt_top/views.tcl
LEVEL_SS.lib, _TT, _FF      timing model of the final database, one      flow/abt_tile/views.tcl,
                            session per corner                           flow/abt_top/views.tcl
LEVEL_SS.spef, _TT, _FF     parasitics/SS.spef, TT.spef and FF.spef of   make signoff-tile,
                            the level's run in build/signoff             signoff-top
LEVEL_func.sdc,             constraints/ of the checkout                 committed
LEVEL_shift.sdc
=========================== ============================================ ==============================

The top's GDS holds the tile's layout, merged by the flow, and an empty
cell for each SRAM macro (section 10). The top's netlist instantiates
abt_tile and holds no definition of it, and the top's SPEF covers the top's
own nets, so a flat analysis reads the tile's netlist and SPEF once for
each of the 16 instances. The tile's LEF blocks M1 to M4 over the whole
tile and gives its routed M5 and M6 as they are. Every Liberty view is
written with propagated clocks and no source latency, so its arcs contain
the level's own clock insertion.

ASAP7 has one set of extraction rules, so sign-off extracts the three
corners with the same rules and the three SPEF of a level are equal. Timing
at SS and FF therefore uses the same interconnect as at TT.

3 Ports and budgets
===================

3.1 Top
-------

The interface specification, section 1, lists the ports. Every external
delay counts from the mean clock arrival at the registers of its clock in
the level. The constraints find that mean with at_mean_arrival, from the
sign-off installation's sdc.tcl, and take as reference the clock pin of the
register that lies nearest it over all corners. The block specification,
section 12, states the reference as the mean at the interface's own port
registers, which differs from the level's mean by less than the 100 ps skew
limit (L10) once that limit is met. The constraints assume a
BUFx2_ASAP7_75t_R driving every input and a 5 fF load on every output. The
clock uncertainty is 25 ps for setup and 8 ps for hold (L3), with a 5%
derate on cells and nets and 10% on the SRAM macros (L4). The following
table gives the budgets, each as the maximum input and output delay with a
minimum of 0.

=================== ========================================= ================= ========== ============ ==========
Interface           Ports                                     Edge and layer    Clock      func         shift
=================== ========================================= ================= ========== ============ ==========
Fill                fill_valid, fill_ready, fill_data[255:0], north, M5 and M7  core_clk   415 ps (L5)  6.0 ns
                    fill_last
Output              out_valid, out_ready, out_data[255:0],    east, M4          core_clk   335 ps (L6)  6.0 ns
                    out_last
Ring                ring_in_valid, ring_in_data[31:0],        west, M4          ring_clk   2.0 ns (L7)  6.0 ns
                    ring_out_valid, ring_out_data[31:0]
Scan, core chains   scan_in[15:0], scan_out[15:0]             south, M5         core_clk   415 ps       6.0 ns
Scan, ring chain    scan_in[16], scan_out[16]                 south, M5         ring_clk   2.5 ns       6.0 ns
Scan controls       scan_en, scan_mode                        south, M5         \-         constant     constant
Clocks              core_clk, ring_clk                        west, M6          \-         \-           \-
Resets              core_rst_n, ring_rst_n                    west, M6          async      833.3 ps     833.3 ps
=================== ========================================= ================= ========== ============ ==========

The fill pins are spread over the SRAM row, alternately on M5 and M7. The
output pins take every eighth M4 track, centred on the tile array's
height. The scan pins of chains 4k to 4k + 3 sit under tile column k, and
scan_en, scan_mode and the ring chain's pins at the west end of the south
edge.

In func mode scan_en and scan_mode are held at 0 by case analysis, and
setup to the scan data inputs and to the scan_out pins is false, because
the chains carry no data then. In shift mode both are held at 1 and the
tester takes 6.0 ns of the 10 ns period on every data port. The reset pins
are asynchronous, with a maximum delay of one func core_clk period to their
synchronizers and no hold check.

fill_ready is driven from a register. out_ready drives the output FIFO's
head register and pop directly, so a beat holds in the cycle in which
out_ready is low, and that path must meet the 335 ps budget at the pin
(design review row R7).

3.2 Tile
--------

Every tile input enters on the north edge and every output leaves on the
south edge, all on M5. Every input is registered at the tile edge and every
output leaves from a register. The top takes 500 ps of the period for its
broadcast spines and result wires and the tile keeps 333 ps, so the tile's
constraints set 500 ps of input and output delay on every port against the
mean arrival at the tile's registers, and 6.0 ns in shift mode. The ports
are those of the interface specification, section 1.

3.3 Last measured port figures
------------------------------

The following table gives the port figures of the last sign-off runs. All
were measured on the W = 32 layouts.

=============================== ===================================================== ==============
Figure                          Value                                                 Run
=============================== ===================================================== ==============
Top port skew at SS             312.2 ps (fill port L/D word registers at 1,113 ps    top_signoff_1
                                against a mean of 801 ps, 1,291 of 1,311 port
                                registers outside the limit)
Top output hold at FF           −11.6 ps on 21 of 309 outputs                         top_signoff_2
Tile port skew                  29.6 ps                                               tile_signoff_2
=============================== ===================================================== ==============

4 Clock
=======

core_clk enters on the west edge on M6, on the track nearest the middle of
the tile array's height (y = 160.912 um on the W = 16 outline, as
flow/abt_top/pins.tcl places it). ring_clk, core_rst_n and ring_rst_n are
on M6 just above it. A trunk runs from the pin to the array's centre
column channel and an H-tree drives the 16 tile clock pins, each at the
centre of its tile's north edge. The top's own registers and the SRAM clock
pins are balanced to the tiles' registers. ring_clk has a small tree of its
own in the west strip.

The tensor engine and the memory controller balance their clocks to the
same spine point as this block's core_clk pin, without deskew. The port
budgets of section 3 count from the mean arrival at this block's
registers, so the partners' registers must be clocked at that mean, which
is the block pin's arrival plus the block's insertion. The limits are 595 ps
of insertion from the pin to any flip-flop (L9), shared as 300 ps for the
top's tree, 230 ps inside a tile and 65 ps in reserve, and 100 ps of skew
over every flip-flop of the block (L10).

The insertion has not been measured flat at W = 16. The W = 16 tree has
double-width wires on M6 and M7, LVT repeaters every 120 um, and SLVT
clock cells inside the tile. Its tree stage estimates, on placement
parasitics at SS, clock the tile pins 357.8 to 381.5 ps after the block
pin and the top's registers at a mean of 592.2 ps (run top_route_18), with
215.9 ps of mean insertion inside the tile (run tile_cts_4): the top's
share is over its 300 ps. The last flat figures are those of the W = 32
layouts, as the following table gives. They miss both limits.

=============================================== ====================== ==============================
Figure (W = 32, SS, func)                       Value                  Run and script
=============================================== ====================== ==============================
Block pin to any flip-flop, flat                679.6 to 1,173.8 ps    top_signoff_1,
                                                                       flow/metrics/insertion.tcl
Skew over every flip-flop, flat                 494.2 ps               top_signoff_1,
                                                                       flow/metrics/insertion.tcl
Mean arrival at the top's port registers        801 ps                 top_signoff_1
Block pin to the tile clock pins                about 440 ps           top_signoff_1
Tile clock pin to its registers, mean           274 ps                 tile_eco_1
=============================================== ====================== ==============================

5 Resets
========

core_rst_n and ring_rst_n are active low and asynchronous at the pins.
Each enters a two-flop synchronizer of its own clock, and every reset
inside the block is synchronous, so both clocks must run while either
reset is low. The following table gives the minimum low times of the block
specification, section 9. Both conditions of a row must be met.

============ ======================================== ===================
Reset        Minimum low time                         At the func periods
============ ======================================== ===================
core_rst_n   32 core_clk periods and 4 ring_clk        26.7 ns
             periods
ring_rst_n   8 ring_clk periods and 32 core_clk       40 ns
             periods
============ ======================================== ===================

A core reset clears the job, the sequencer, the fill port, the tiles, the
merge and the output FIFO. The SRAM contents are kept, but the buffer
states are cleared, so a job that a core reset interrupts must be started
again with all its fill packets. fill_ready and out_valid fall at the
fourth core_clk edge after core_rst_n falls, and stay low during the
reset and in the first cycle after it. A ring reset clears the ring
registers, the request, STATUS.pending and the sticky bits, but not a
configuration that the core may be taking.

The two resets may be released in either order. The following order is
used after power-up:

1. Hold both resets low, with both clocks running, for at least the
   minimum low times above.
2. Release core_rst_n and ring_rst_n.
3. Send no ring word until four ring_clk periods after ring_rst_n rose.
   Words at edges one to three are ignored.
4. Read STATUS until core_reset is 0 before writing CONTROL.start. A start
   that meets the core in reset is cancelled and sets STATUS.aborted.

6 Programming a job
===================

The ring is a registered 32-bit daisy chain on ring_clk. A ring master
sends packets of a header and a data word, and each block registers every
word, so a word leaves one ring_clk cycle after it enters. The header
carries the hop count (bits 23 to 16, the blocks still to pass before the
target), the read bit (30) and the register address (bits 7 to 0). A write
to this block at hop h and address a therefore has the header
0x00hh00aa. The interface specification, sections 4 and 5, gives the
packet and the registers. The following table lists the registers that a
job uses.

========= ========== ====== ==============================================================
Address   Register   Access Use
========= ========== ====== ==============================================================
0x01      C          RW     softcap c, FP32
0x02      MODE       RW     mask mode in bits 1 to 0 (0 none, 1 causal, 2 diagonal)
0x03      SHAPE      RW     NQ − 1 in bits 7 to 0, NK − 1 in bits 15 to 8
0x04      CONTROL    WO     write 1 to bit 0 to start the job
0x05      STATUS     RO/W1C pending, busy, start_lost, aborted, framing, core_reset
========= ========== ====== ==============================================================

A job is run as follows.

1. Read STATUS and wait for pending and core_reset to read 0.
2. Write C, MODE and SHAPE.
3. Write 1 to CONTROL. STATUS.pending is set until the core takes the job,
   which it does once every fill packet of the previous job has been
   accepted. The job's configuration is then fixed, and STATUS.busy is set
   until the last results of the last taken job have left the tiles.
4. Send the job's fill packets, one per score tile, in the query-major
   order and with the tiles that the mask mode selects (block
   specification, section 3.1). The fill port accepts a job's beats from
   its take until its last packet, and only into a free back buffer pair.
5. Take 512 output beats per score tile.
6. Read STATUS. framing reads 1 if a packet accepted since framing was last
   cleared had fill_last on the wrong beat. Clear those of framing,
   start_lost and aborted that read 1 by writing 1 to them.

The next job's registers may be written while a job runs, and its start
may be written as soon as STATUS.pending reads 0. A start written while
pending is set is dropped and sets STATUS.start_lost. A start leaves
STATUS.framing unchanged. A read at step 6 covers every packet of the job,
because at the func clock periods a framing error reaches STATUS long
before the job's last output beat (interface specification, section 5).
When the next start was written early, the read also covers those of the
next job's packets that were accepted before it, so a framing error
belongs to the job whose step 6 first reads it or to the job after it. The
next job's score tiles follow the previous job's without a gap when its
packets arrive in time (section 7).

7 Fill and output streams
=========================

A fill packet is 400 beats of 256 bits in the fixed order of the interface
specification, section 3. At W = 16 a score tile takes 1,024 cycles, so the
packets of back-to-back score tiles need 400 beats in 1,024 cycles. For
back-to-back score tiles the last beat of the next packet must be accepted
by cycle 1,018, counted from the first V read of the current one (block
specification, section 6.1). A packet ends at its 400th beat, and a
misplaced fill_last sets STATUS.framing.

The output carries eight {dS, P} pairs per 256-bit beat, 512 beats per score
tile, in the order and layout of the interface specification, section 2,
with out_last on beat 511. At full rate a beat is valid every other cycle
on average. out_data, out_last and out_valid hold while out_ready is low,
and backpressure freezes the whole datapath without loss. The latency from
a V row's SRAM read to its last pair is 29 cycles by the block
specification, section 10, against 32 (L8). The last recorded measurement
is 26 cycles at W = 32 (flow/metrics/latency.sh, run top_signoff_2).

8 Power and supply
==================

8.1 Power
---------

The power figures come from sign-off's power check on the final databases
at the TT corner in func mode, with the activity of three testbench runs.
These are the sustained workload (full load), causal-diagonal tiles with
half the scores masked (partial) and idle with the clocks running. They
were measured on the W = 32 layouts and have not been measured at W = 16.
The following table gives the standard-cell power that
flow/metrics/power_ratio.py computed from the power runs of top_signoff_2.
The block counts the tile 16 times and adds the top's own cells.

=================== ============ ============ ============ ============ ==========
Level (W = 32)      Full (mW)    Partial (mW) Idle (mW)    Partial      Idle
=================== ============ ============ ============ ============ ==========
abt_tile (one)      23.688       11.595       0.398        48.9%        1.7%
abt_top own cells   57.576       47.216       4.924        82.0%        8.6%
Block               436.588      232.739      11.297       53.3%        2.6%
=================== ============ ============ ============ ============ ==========

The limits are 15% idle (L12) and 65% partial (L13) of full load, on
standard cells only. The top's own cells miss the partial bar (section 11).

Sign-off's figure for the top is 513.89 mW in the full workload, 503.26 mW
partial and 460.04 mW idle (runs top_signoff_1 and top_signoff_2). It
counts each tile at its own full-load figure in every workload, 379.0 mW
for the 16, and each SRAM at its Liberty power plus 2.5 mW, the
requirement's power for an active SRAM. In the full workload the 13 SRAMs
draw 44.81 mW by their Liberty (power/instances.tsv of run top_signoff_2),
and the added 2.5 mW per SRAM is 32.5 mW. The SRAM figures are estimates
(section 10).

8.2 Supply and static drop
--------------------------

The top's supply pins are its M9 straps, 1.6 um wide at a 50 um pitch,
VSS and VDD alternating every 25 um. The tile's supply pins are its M6
straps. The static drop limit of 2% is shared as 0.3% in a tile and 1.7%
at the top (L15), and the two add. The floorplan, section 4, gives both
grids.

The top's drop analysis assumes supply bumps on 50 um grids, one for VDD
and one for VSS offset by 25 um in both directions, with 16 um pads. Each
bump feeds its strap at five points 4 um apart along the M9 strap under
its pad. flow/bumps.py writes these points into signoff/abt_top.bumps.toml
from the floorplan and the grid script. On the W = 16 outline that is 80
VDD and 70 VSS bumps. The chip's bump map must feed the M9 straps at least
as densely, or the drop must be analysed again with the chip's own map. The
analysis takes each tile at its own full-load power and each SRAM as in
section 8.1, at the TT corner.

The following table gives the last measured drop. Both runs were on the
W = 32 layouts, the top's with the 99 VDD and 88 VSS bumps of the W = 32
outline.

=========== ================================================ ========= ==============
Level       Drop                                             Limit     Run
=========== ================================================ ========= ==============
abt_top     VDD 2.23% (15.6 mV, in tile 4), VSS 2.15%        1.7%      top_signoff_1
            (15.0 mV, in tile 14)
abt_tile    0.202%                                           0.3%      tile_signoff_2
=========== ================================================ ========= ==============

9 Scan
======

The block is full scan with synchronous resets. Each tile has four scan
chains. At the top, chain 4k + m (k = 0 to 3, m = 0 to 3) runs from
scan_in[4k + m] through its share of the top's own flip-flops and then
through chain m of the four tiles of column k, row 0 first, to
scan_out[4k + m]. A lockup latch (DLLx1) stands in front of each tile, 64
in all. The latch takes the launching side's clock and is open while it is
low, which gives the shift half a period of hold margin into each tile.
The top's own core_clk flip-flops are spread over chains 0 to 15, and
chain 16 holds the ring_clk flip-flops, so no chain mixes clocks.

The stitching scripts write each chain's length and number of inversions
into scan_chains.txt beside the level's results, one header line per chain
("chain N scan_in[N] scan_out[N] length L inversions I"). Every hop in a
stitched tile is an SDFH output QN, so a chain inverts when I is odd. The
chain lengths at W = 16 are known only once the layouts are rebuilt.

The shift protocol is that of the verification plan, section 11.2, and of
the shift constraints:

1. Drive core_clk and ring_clk at 10 ns.
2. Hold scan_en and scan_mode at 1 and both resets high. Every clock gate
   is then open through its test enable.
3. Change scan_in after a falling edge and sample scan_out at a falling
   edge. The tester has 6.0 ns of the period on every data port.
4. Shift for the longest chain's length. A bit appears on scan_out L edges
   after it entered, inverted when I is odd.

scan_mode is read by no logic. A capture cycle with scan_en at 0 is
therefore the functional mode, as timed by the func constraints.

tests/scan/run.sh simulates the shift through every chain of a netlist. On
the final W = 32 netlists of run top_signoff_1 it passed for the tile's 4
chains and for the top's 17 chains with shift models of the tiles (5,304
shift cycles). flow/metrics/scan_paths.tcl proved on the same netlists
that the 83,986 scan flip-flops see SE at 0 in func mode and that the 64
lockup latches drive only scan inputs (run top_signoff_2).

10 SRAM macros and estimates
============================

The 13 SRAMs are ASAP7 fakeram macros: eight fakeram7_64x256 (V and dO),
four fakeram_256x64 (t) and one fakeram7_128x64 (L and D). Their views are
the platform's own, in $FLOW_HOME/platforms/asap7 (lef/ and lib/NLDM/).
Each has one Liberty view, at typical conditions (0.7 V, 25 C), which the
flow and sign-off use at every corner with a 10% derate. The macros have no
layout, so their cells are empty in the top's GDS, and sign-off's DRC and
LVS do not see inside them. Real macros of the same pins and size must
replace them, and timing, power and drop must then be checked again with
their views.

Simulation uses the project's own models in sim/ (fakeram7_64x256.sv,
fakeram_256x64.sv, fakeram7_128x64.sv). They drive unknown read data after
a write and while ce_in is low, and no logic of the block depends on rd_out
then.

The following figures rest on these typical-only or abstract models and
are estimates:

- Setup and hold at SS and FF on every path to and from an SRAM macro,
  timed with the typical Liberty view.
- The SRAM power of section 8.1, 44.81 mW by Liberty and the 2.5 mW per
  SRAM that the requirement fixes.
- The top's static drop, which takes the same SRAM power.
- Every figure at SS and FF that depends on wire delay, since the SPEF of
  all three corners are extracted with the one set of rules (section 2).

The top's own timing and drop take the tile as its Liberty view and its own
full-load power, and the top's scan run takes shift models of the tiles.
The flat timing of both final netlists with every SPEF
(flow/metrics/flat_timing.tcl, run top_signoff_2) found the same worst
slacks as sign-off's timing of the top on the tile's views.

11 Open items
=============

The block is not signed off. The items open in signoff/pending are
listed in the following table. The W = 16 top has no detailed route yet,
so its first two rows give the W = 16 routing stage and the rest the
figures of the W = 32 layouts.

=================== ============================================================= ==============
Item                Figure                                                        Run
=================== ============================================================= ==============
Top routing, W = 16 After the hold stage the global route ends at overflow 13;    top_route_25
                    detailed routing left 81,072 violations after two
                    iterations and was ended by hand.
Top slack, W = 16   −121.6 ps setup at SS and −43.4 ps hold at FF on              top_route_25
                    global-routing parasitics after the hold stage; the
                    clock-gate enables driven from fill_valid and out_ready
                    are moved to the leaves since top_cts_25, not yet routed.
Top routing         Global routing overflows by 36,392 at the centre of the band  top_route_11
                    and the SRAM row.
Top routing         The first detailed-routing pass leaves 105,848 shorts and     top_signoff_1
                    spacing errors on M2 to M7, with 0 of 46,212 nets open.
Top DRC             24 of 27 rules fail on 511 sampled windows.                   top_signoff_1
Top LVS             1,128 shorts between nets, from the unfinished route.         top_signoff_1
Top slack           Func setup −1,461.4 ps at SS, hold −332.2 ps at SS and        top_signoff_1
                    −329.9 ps at FF, shift setup −633.4 ps at SS.
Flat timing         As the top's slack, and func setup −789.0 ps and shift        top_signoff_2
                    setup −317.1 ps at FF.
Top clocks          Port skew 312.2 ps at SS, clock slew 303.8 ps at TT.          top_signoff_1
Insertion and skew  679.6 to 1,173.8 ps against 595 ps, skew 494.2 ps against     top_signoff_1
                    100 ps.
Top electrical      4,176 pins over the slew limit and 27 over capacitance at     top_signoff_1
                    SS.
Top static drop     VDD 2.23% and VSS 2.15% against 1.7%.                         top_signoff_1
Power ratio         The top's own cells draw 82.0% of full load in the partial    top_signoff_2
                    workload, against 65%.
Top utilization     18.4% of the open area synthesized and 30.94% of the open     top_signoff_2
                    rows on the final database, against a 52% start.
=================== ============================================================= ==============

Three more items concern the hand-off itself.

- The views of W = 16 do not exist yet. make handoff refuses to run
  until both levels have a final database and a sign-off run of it.
- The SDC source the sign-off installation's sdc.tcl for at_mean_arrival.
  A tool without it must take the resolved constraints that sign-off
  writes for each mode and corner (timing/MODE/CORNER/effective.sdc in the
  level's sign-off run), in which every budget names its reference pin.
- The SRAM views are the fakeram views of the platform (section 10).
