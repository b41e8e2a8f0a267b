.. ============================================================================
.. floorplan.rst
.. Floorplan, pins and power grid of both levels
.. ============================================================================

=========================
Mosbachite-ABT floorplan
=========================

1 Design
========

The block is built at two levels. The tile (abt_tile) is hardened once and
placed 16 times in a 4 x 4 array. The top (abt_top) holds the array, the 13
SRAM macros in one row along the north edge, a logic band under the row, an
output merge column on the east edge and a ring strip on the west edge.

Every size below is computed by flow/floorplan.py from the two trial
netlists, so the outline follows the RTL until RTL freeze and is then
fixed. The script reads the synthesized cell areas, the flip-flop counts
and the macro sizes from the kit's LEF files, and writes the die and core
of both levels together with the position of every macro, blockage and
reserved window. The figures quoted here are those of the W = 16 trial
netlists, synthesized by the flow at the second RTL freeze (commit
b31a00d).

2 Tile
======

2.1 Size
--------

Tile utilization is the standard-cell area over the core area. The cell
area is the synthesized area plus the growth of every DFFHQN into the SDFH
of the same drive (0.073 um² for each x1 flop), because the scan swap runs
after the outline is fixed. The core is that area at 58%, and the margins
are one M5-aligned step (0.432 um) at the sides and two rows (0.54 um) at
the top and bottom.

The following table gives the derivation for the trial netlist.

============================== ===================
Quantity                       Value
============================== ===================
Synthesized cells              41,342
Flip-flops                     4,150
Cell area with scan            5,183 um²
Core area at 58%               8,936 um²
Die                            118.8 x 77.22 um
Core                           117.936 x 76.14 um (8,980 um², 57.7%)
============================== ===================

The trial netlist has 1.6 times the cells of the plan's estimate (26,000),
so the tile is 9,170 um² in place of 7,200 um², and the top grows with it.
At W = 32 the tile had 54,286 cells and a 133.92 x 88.02 um die.
The tile's width is not free. It is the one that brings the whole die
nearest 1.3:1 (section 3.4), and the height then follows from the area,
rounded up to an even number of rows.

2.2 Pins
--------

Inputs enter on the north edge and outputs leave on the south edge, all on
M5. The following table gives the order on each edge, from west to east.

=========== =========================================================================
Edge        Pins
=========== =========================================================================
north, west v_data and row_data bytes 0 to 7, interleaved by byte
north, mid  core_rst_n, active, hold, v_valid, v_quarter, v_first, row_we, row_sel,
            cfg_c, core_clk, t_mask, t_data, scan_en, scan_in
north, east v_data and row_data bytes 8 to 15, interleaved by byte
south       res_valid, res_data, scan_out, centred
=========== =========================================================================

V byte e lies beside dO byte e, so half-dot lane e starts under its own
pins, and the top's column spine carries the bits in the same order.
core_clk takes the M5 track nearest the centre of the north edge, where the
top's H-tree ends. The 568 north pins are spread over 90% of the edge on
whole tracks (every fourth M5 track on this die).

2.3 Port budgets
----------------

Every tile input is registered at the tile edge and every output leaves
from a register, so the split of the period at the tile boundary can be
generous on both sides. The top takes 500 ps (60%) for its broadcast spines
on M7 and its result wires in the channels, and the tile keeps 333 ps for
its input buffering and the register's setup, or for clock-to-output and
its output buffer. Both delays count from the mean clock arrival at the
tile's registers. In shift mode the same split is applied to the 10 ns
period.

3 Top
=====

3.1 Regions
-----------

Top utilization is the top's own standard-cell area over the area open to
it, which is the band, the east column and the west strip. The tile
footprints, the SRAMs with their halos and pin channels, and the channels
between tiles are not counted. The channels hold only repeaters and clock
buffers (section 3.3), which the tree and timing repair add after
synthesis, so they are reported beside the utilization and not in it.

The top's own cell area is split by the synthesized hierarchy. The west
strip is sized to hold its part at 52%. The band is sized for its cells
after placement repair at 65%, because repair buffers the spines that
leave it for the tiles: in run top_place_5 its cell area grew 1.58 times,
from 2,515 um² synthesized to 3,981 um² placed, and at 8.91 um the band
ran at 80% and legalization spilled logic into the channels. The east
column is made wide enough to hold the output FIFO and the merge lanes
within about 90 um beside the output pins, because in a 6.9 um column they
spread over 230 um and their selects missed the cycle by 250 to 470 ps
(runs top_place_6 to top_place_8). The following table gives the split for
the W = 16 trial netlist. Every area is divided by 52%.

=============== ================================= ============= ===============
Region          Modules                           Cells         Size
=============== ================================= ============= ===============
west strip      u_ring                            206 um²       2.16 um wide
east column     u_merge, u_output_fifo            2,189 um²     17.28 um wide
band            all other top logic               4,193 um²     33.75 um high
=============== ================================= ============= ===============

The band's height is set by its buses, not by its cells. Every bus of the
band crosses the centre cut once: the fill write data with its controls
(259 nets), the V quarter bus (132), the row preload bus with the tiles'
write enables (147) and the t codes and masks of the tiles on the far side
of the t macros (80), 618 nets in all. Their tracks are M4 and M6 (36.5 a
micron), since M2 serves the cells' pins, and global routing is held to
70% of them, which needs 24.2 um. The cells alone would need 10.4 um at 65%
after repair growth.

The buses are not the band's whole routing demand. The band was 24.3 um
high, sized for its buses alone, until run top_route_27. Its global route
was repeated with the platform's layer adjustment of 0.25, the share that
detailed routing needs for pin access, and the band's worst gcell column
(x = 121.4 um, among the row capture and column drive nets) then came out
88 tracks over its capacity of about 42.6 gcells of 19.3 tracks, a demand
of 1.107 times the capacity; the detailed route of run top_route_25, whose
global route had kept back less, did not converge (runs/top_route_25.rst
section 6). The band is now sized for that demand at 80% of its capacity,
24.3 x 1.107 / 0.80 = 33.6 um, 33.75 um on the row grid, which sets its
height.

The strip and the column span the height of the tile array, and the band
spans the core's width under the SRAM row. The west strip is held to its
minimum of 2.16 um, which is more than the ring needs, to leave room for
the clock root. The first derivation gave the band only what was left at
52% after the strips' spare area and the windows, 5.67 um, which put it
near 77% before any repair and stopped legalization (run top_place_4).

3.2 SRAM row
------------

Every fakeram has all its signal pins on one side edge on M4 (521 pins on a
fakeram7_64x256). Each macro therefore faces a pin channel of its own,
which must hold at least 11 um. At a 0.048 um pitch on M3 and M5 that gives
about 690 vertical tracks on the two layers for the 521 signals, with M7
left for the fill data. Macros west of the die centre are mirrored (MY) so
that their pins face east, and the others stay R0 with their pins facing
west, so that every channel opens towards the centre, where the fill pins
and the band's roots sit.

The row is, from west to east: dO, dO, dO, dO, L/D, V, V, V, V, t, t, t,
t. Each memory's macros stand together on one side of V, so every band bus
has one source and runs one way. At W = 32 dO stood at both ends of the row
and t on both sides of V, so the row and t buses crossed the centre cut
twice (design review row V2). At 11 um channels the row is 493 um long. Two
tiers are used only if that is wider than the core, which it is not here
(the core is 507.6 um wide). The spare width was first shared out evenly,
11.88 um to each channel. Global routing then overflowed only in the two
facing channels of the V group, where all four V macros' read data turn
into the band for the one V capture register: 687 after five iterations
and 177 after fifteen (runs top_route_14 and top_route_15). The t and L/D
macros have 140 pins each and need far less, so their channels are cut to
5.4 um, the dO channels keep 11.016 um, and all the spare width goes to
the four V channels, which become 21.06 um each. The facing gap in the
middle of the V group is then 42.1 um wide. A global route of the tree
stage's database on this row ended with no overflow after 15 iterations
(run top_route_16). No open area is left beside the macros where top cells
would sit far from the band. The pin channels and a 1.08 um halo around the row are hard
blockages. The macros themselves are left out of the blockages, because
the global placer counts a blockage over a macro twice (run top_place_1).

Each pin is a 0.024 um tall M4 rectangle centred 0.012 um above a multiple
of the 0.048 um M4 pitch in its master, and the die's M4 tracks lie at
0.012 um plus a multiple of the pitch. The macros' origin is therefore
raised from the row grid (389.88 um) to the next multiple of the pitch
(389.904 um), so that every pin lies on a track. The halo keeps its
row-grid edge.

3.3 Tile array and channels
---------------------------

The tiles are placed R0, tile i in row i / 4 and column i % 4, row 0 under
the band. Channels between columns are 4.32 um, which carries the scan
wires and the H-tree branches. Channels under each tile row are 2.16 um (8
rows). They were 5.94 um (22 rows), so that each could carry the results
of its four tiles east to the merge column on M4 and M6 alone (132 wires
against 123 M4 and 92 M6 tracks). Global routing then overflowed in the
band (runs top_route_1 and top_route_2, runs/top_route_1.rst). The tile's
abstract now gives its routed M5 and M6 as they are, so that the results
and the band's nets can use the 459 M6 tracks that are free across every
tile, and the channels keep only the rows that their buffers need. The
15.12 um gained goes to the band inside the frozen outline. The channel
under row 3 also carries the scan pins' wires. Both widths are within the
12 um limit.

The channels carry soft placement blockages, which admit only buffers.
flow/abt_top/regions.tcl keeps the top's own logic out of them and moves
every repair and port buffer into the nearest window, channel or region.
In each channel 25 windows stay fully open: one at each of the 9 crossings
of a row and a column channel, and one under the centre of each tile. They
hold the H-tree buffers at the branch points.

3.4 Outline
-----------

With the tile's core area fixed, the script tries every tile width on a
0.432 um grid, derives the tile height, the array, the regions and the SRAM
row, and reports the width whose die is nearest 1.3:1. Tile shapes with an
aspect ratio outside 0.4 to 2.5 are not considered. At W = 16 the search
gives a tile 118.8 um wide and an outline of 1.299:1.

The outline was derived again at W = 16 and fixed at the second RTL freeze
(RTL of commit b31a00d). The script keeps it: it checks that the derived
die width is the frozen one, and gives the band the height left under the
frozen die, failing if that is less than the band's own derivation. The
first outline (W = 32, RTL freeze at commit 8d2f55a) was 572.4 x 439.02 um
with a 133.92 x 88.02 um tile.

At the second freeze the top's die was 511.92 x 394.2 um (1.299:1), with
the band sized for its buses alone. The band's routing demand (section
3.1) raised it to 33.75 um, and the die to 511.92 x 403.65 um (1.268:1).
The tile, the tile array, the SRAM row and the strips are unchanged; the
SRAM row moves up by the 9.45 um. With the tile fixed at 118.8 um the
aspect ratio stays below 1.3:1: the search would now pick a 120.528 um
tile, which would need the tile hardened again.

The following table gives the result.

======================== ==================================
Quantity                 Value
======================== ==================================
Tile die                 118.8 x 77.22 um
Tile core                117.936 x 76.14 um, margins 0.432 and 0.54 um
Array                    488.16 x 317.52 um
Top die                  511.92 x 403.65 um (206,637 um²)
Top core                 507.6 x 399.33 um, 2.16 um margin
Aspect ratio             1.268
Top cell area with scan  3,426 um²
Band                     33.75 um high
Top open area            23,304 um²
Top utilization          14.7% synthesized
Channel windows          317 um²
======================== ==================================

The top's cells fill much less of the open area than the 52% start of the
requirements, because the band's height is set by the tracks of its buses,
the east column by the FIFO's shape, and the west strip has a minimum
width. This is listed as open. The placed figure is measured by
flow/check_floorplan.py on run top_place_11.

3.5 Rows and placement
----------------------

Every macro is placed FIRM by flow/abt_top/floorplan.tcl before the macro
placer runs, which then only checks them. The blockages are added after
it, because the macro placer counts them against the area it needs. Rows
are cut 0.432 um beside a macro and two rows (0.54 um) above and below it,
in place of the platform's 2 um, which would have left the band almost
without rows (run top_place_2). The rows under the SRAM row are removed,
because they would only take tap and end cells inside hard blockages.

Global placement pulls the band's registers towards the tile pins that
they drive, deep into the array, and clusters the output FIFO at its pins.
It stalls at an overflow of about 0.4 (run top_place_3) and is stopped at
0.45. flow/abt_top/regions.tcl then gives each cell to a region by its
module (u_ring to the west strip, u_merge and u_output_fifo to the east
column, the rest to the band) and every buffer to the nearest open box,
and spreads the cells of each box along its long axis to at most 70%
density, in their placed order and with the least movement. It runs
after global placement, before detailed placement and before each later
legalization.

3.6 Clock tree
--------------

The tree is built in three parts by flow/abt_top/cts_pre.tcl,
flow/abt_top/cts_post.tcl and flow/abt_top/clock_htree.tcl. Repeaters can
stand only in the channels, the windows and the band, so the tile tree
follows them. An inverting trunk runs from the west pin along the row
channel at the pin's height to the middle column channel. Branches run
along that channel to the west and east column channels, and spines run up
and down those to one leaf in each pin row, which drives the two tile pins
on either side. The trunk, branches, spines and leaves carry a rule of
double width and spacing, and repeaters stand at most 120 um apart. With
single-width wires and repeaters every 60 um, the tile pins were clocked
440 ps after the block pin (run top_signoff_1). A leaf that is early is delayed by buffers in
front of it until the 16 pins are within one buffer of each other.

The tree builder builds the tree of the top's own registers and clock
gates, with the SRAM and tile clock pins taken off. Its root is then fed
from the end of the trunk through a chain of delay buffers, and the tile
tree through another. The chains are lengthened until the registers' mean
arrival equals the tile pins' mean arrival plus the tile's own mean
insertion of 274 ps, so that the top's registers are clocked with the
tiles' registers. At W = 16 the tile's mean insertion is 216 ps (run
tile_cts_4).

The tree builder treats the clock gates as macros and builds two trees:
one to the gates and one to the ungated registers. Its buffers stand at
most 40 um apart in sink clusters of at most 30 um, so that both trees are
built of cells rather than long runs and keep the same ratio of FF to SS
arrival; with the builder's own spacing, registers of the two trees that
were level at SS stood 146 to 166 ps apart at FF (run top_cts_16). The
delay buffers in front of the ungated tree's root are then taken out until
its registers' mean equals the gated registers' mean within half a buffer
(flow/abt_top/clock_balance.tcl).

The lockup latches between the tiles of a scan chain are clocked from the
H-tree leaf of the tile that launches into them, as the latch scheme
assumes. On the register tree they were clocked about 400 ps after that
tile's pin at FF (run top_cts_15).

Each SRAM clock pin has a buffer of its own beside it, fed from the net in
front of the nearest leaf of the free-running register tree, and moved up
that tree until the SRAM is clocked at least 60 ps before the registers'
mean, so that its inputs need fewer hold buffers.

The path from the pin to the farthest tile pin is about 570 um long in the
channels. The plan's split gives the top's tree 300 ps of the 595 ps
insertion limit.

3.7 Pins
--------

The following table gives the top's pins by edge.

======== ================================================ ======== ================================
Edge     Pins                                             Layer    Place
======== ================================================ ======== ================================
north    fill_data, fill_valid, fill_ready, fill_last     M5, M7   spread over the SRAM row
east     out_data, out_valid, out_ready, out_last         M4       centred on the array's height
west     core_clk                                         M6       at the array's mid-height
west     ring_clk, core_rst_n, ring_rst_n                 M6       just above core_clk
west     ring_in_*, ring_out_*                            M4       above and below the clocks
south    scan_in[4k+m], scan_out[4k+m]                    M5       under tile column k
south    scan_en, scan_mode, scan_in[16], scan_out[16]    M5       at the west end
======== ================================================ ======== ================================

Fill pins are spread evenly over the SRAM row, alternately on M5 and M7,
about 1.9 um apart. At W = 32 they took every second M5 track in a 25 um
slot above the V macros, and their vertical entry through the row
overflowed there (run top_route_11). Output pins
take every eighth track on the east edge (100 um), so that the output
register and the FIFO entries behind it spread along the east column.

4 Power grid
============

4.1 Tile
--------

The tile grid is M1 and M2 rails on every row, M5 straps 0.12 um wide at a
2.16 um pitch and M6 straps 0.288 um wide at a 4.32 um pitch. The M6 straps
are the tile's supply pins. The tile's share of the drop limit is 0.3%.

4.2 Top
-------

The top repeats the rails and the M5 and M6 straps in its own regions, and
adds M7 straps (0.544 um at 10.8 um) over the whole die, M8 straps (1.6 um
at 12.5 um) and M9 straps (1.6 um at 50 um). M7 drops onto the tiles' M6
pins, and the M5 straps cross the SRAMs' M4 supply rails. Vias from M6 to
M7 use a cut pitch of 0.078 um and vias from M8 to M9 one of 0.114 um,
because the default arrays break the kit's via spacing rules.

Supply bumps are VDD and VSS each on a 50 um grid, the VSS grid offset by
25 um in both directions, with 16 um pads. The M9 straps alternate VDD and
VSS every 25 um, so every bump sits over a strap of its own net and feeds
it through points under its pad. The M8 pitch of 12.5 um is the tight pitch
that the SRAM row and band need, and is kept over the whole die rather than
split into regions. The top's share of the drop limit is 1.7%, with 2.5 mW
for each SRAM.

5 Results
=========

The following table gives the placed results at the SS corner with the
functional constraints. WNS and TNS are those after the setup repair that
follows detailed placement. Runs are recorded in runs/.

============= ======== ========== ========== ============ ========= ==================
Run           Level    Cells      WNS (ps)   TNS (ps)     Util.     Die (um)
============= ======== ========== ========== ============ ========= ==================
tile_place_1  abt_tile 51,718     −148.3     −16,449      60.0%     132.624 x 86.94
tile_place_3  abt_tile 52,748     −5.9       −23.4        58.1%     133.488 x 86.94
tile_place_4  abt_tile 54,286     −4.6       −9.4         58.6%     133.92 x 88.02
top_place_4   abt_top  23,216     −2,053.4   −1,975,043   51.9%     562.032 x 433.89
top_place_5   abt_top  —          −157.4     −4,991       65.4%     562.032 x 437.13
top_place_11  abt_top  23,831     −57.2      −412         41.4%     572.4 x 439.02
============= ======== ========== ========== ============ ========= ==================

Cells are those of synthesis, the top's without its macros (a dash where
the run did not record them). Top utilization is measured on the placed
database over the open area of section 3.1 of each run's floorplan, with
the cells that repair added. The top's runs up to top_place_4 stopped at
global placement, and from top_place_5 on the top is legally placed. The
WNS of top_place_5 is the flow's own figure. That of top_place_11 is timed
again in OpenROAD on the placed database with the functional constraints
of the same commit (runs/top_place_11.rst).

6 Checks
========

flow/check_floorplan.py holds a placed or floorplanned database to the
targets above: utilization, pin sides and layers, routing and supply pin
layers, scan flops, the SRAM row, channels and blockages, every supply pin
on its supply net, and every macro fixed, inside the core and clear of the
others. The supply check failed on the database of run tile_place_4, whose
6,596 supply pins of placement and repair buffers were unconnected, and
flow/repair_placed.tcl now ends with global_connect. The macro check was
seen to fail on a copy of the top's floorplan with one SRAM moved onto its
neighbours.

7 Open items
============

The top is placed and has its clock trees (run top_cts_13), and global
routing ends with an overflow of 36,392 after ten iterations (run
top_route_11). The vertical overflow on M7 over the tiles came from the
global router's reading of block abstracts, which blocked M7 and M5
wherever a tile blocks M6 and halved M5 over every block
(flow/diag/grt_macro_obs.py). The top's routing stage reads block masters
as core cells for the route and keeps less capacity back for pin access.
What remains lies at the centre of the band and the SRAM row, under and
over the V macros of the first pair (runs/top_route_9.rst). The SRAM
origins sit on the M4 pitch (section 3.2), without which detailed routing
found no path to the pins of the R0 macros. The power grid of the top has
not been analysed, since there is no finished routed database.
