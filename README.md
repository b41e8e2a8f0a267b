# Mosbachite-ABT

Mosbachite-ABT is the attention-backward score-gradient block of a training
accelerator, built on ASAP7 for 1.2 GHz. For each 64 x 64 score tile it forms
dP = dO·V^T from FP8 operands, recovers P = exp(c·t − L) from the saved
softcap value t, and streams dS = P·(dP − D)·(1 − t²) and P to the tensor
engine as BF16 pairs, bit-exact against the reference model. The block is a
top level (abt_top) with 13 SRAM macros, a fill port, a sequencer, the V, t
and row broadcasts, an output merge and a configuration ring, around 16
copies of one hardened tile (abt_tile) in a 4 x 4 array.

![Top after its routing stages, cells coloured by unit](runs/top_route_34.png)

The picture is the top of run top_route_34 (511.92 x 403.65 um) after its
global routing stages, drawn by flow/layout_table.py and
flow/layout_picture.py: the 13 SRAMs along the north edge (dO and L/D,
then V, then t, west to east, with the wide pin channels of the V group),
the 33.75 um band under them with its cells spread at 35% over its whole
height (broadcast in brown, fill port in yellow), the 16 tiles in dark
grey, the output merge and FIFO spread at 50% in the east column (cyan)
and the ring in the west strip (orange).

## Status

The RTL of both levels is complete at full size with W = 16 products per
tile per cycle, and passes its top-level testbench. The third RTL freeze
(commit 8320829) changes only the top: the next job is taken once the
previous job's last packet is in, so score tiles follow each other every
1,024 cycles across job boundaries, each with its own job's softcap;
STATUS.framing is a sticky bit that the next start leaves set; and the
fill port's buffer gates no longer see fill_valid (design review row D16).
The tile's RTL and layout are unchanged by it. W was 32 for the first
full pass, which counted 54,286 cells a tile and 891,791 for the block and
could not route the top (runs/cell_count.rst, runs/top_signoff_2.rst). The
second RTL freeze is declared at commit b31a00d, with the outline derived
again from its netlists and fixed in flow/floorplan.py (doc/floorplan.rst
section 3.4).

| Level | Die | Core | Die area |
|---|---|---|---|
| abt_tile | 118.8 x 77.22 um | 117.936 x 76.14 um | 9,174 um² |
| abt_top | 511.92 x 403.65 um | 507.6 x 399.33 um | 206,637 um² |

The tile is signed off at W = 16: rebuilt from the checkout with its hold
ECO (run tile_route_4), its whole `signoff run` ends SIGNOFF PASS with the
shift constraints that time every register (run tile_signoff_5,
runs/tile_signoff_5.rst). The top is not signed off. Its band is sized for its measured
routing demand (33.75 um, die 511.92 x 403.65 um; design review row D19),
global routing keeps the platform's quarter of M2 to M4 back for pin
access, and each SRAM is clocked over a chain of repeaters so that its
clock tracks the registers' across corners (row D20). The band's cells
are spread at 35% and the east column's at 50%, across each box as well
(runs/top_route_32.rst section 2). The routing stage is a setup stage
and a hold stage, and global routing ends with no overflow in both.

The top of the third freeze was built from the checkout at commit
181987e and routed with no violation in the router's own report, in
1 h 1 min on 12 threads (run top_route_34, runs/top_route_34.rst), once
the clock trunk rule's M4 and M5 width and the supply straps over the
tiles had been changed (rows D22 and D23). After its first sign-off run
(top_signoff_3) the trunk rule was given the default width on M6 and M7
too, and the top was routed again (top_route_35, 0 violations in 49 min
on 14 threads). Its sign-off run (top_signoff_4) passes 22 checks, among
them lvs, and routing and drc find nothing (the deck ran on 427 of 2,132
windows). The checks left are these:

- slack: -113.5 ps setup at SS and -34.5 ps hold at FF, every failing
  path from a fill_data port into a capture register that is clocked up
  to 133 ps off the registers' mean, and clocks: port skew 85.0 ps
  against 41.7 ps on the same registers, clock slew 181.7 ps at the scan
  lockup latches;
- ir: 21.83% static drop on VSS in the channel between tile rows 1 and 0
  and 5.89% on VDD in the west strip, against 1.7%, because pdn_trim.tcl
  left too few vias between the channels' rails and the grid (row D24);
- electrical: 150 pins over the slew limit at SS;
- exceptions: a 'tool:' row in signoff/pending, tried again with signoff
  1.6d with the same finding.

The top is being built again from its floorplan with the changes for
these (run top_route_36, runs/top_route_36.rst): an M6 pair of each
supply in every row channel (flow/diag/channel_vias.py passes on the
placed database), the port registers' clock leaves balanced to the
registers' mean in the tree stage and the global-routing stages, clock
drivers sized or split for the clock-pin slew limit, buffers of their own
for the lockup latches (row D25), and a 20% slew margin for repair in the
global-routing stages. Its tree stage (top_cts_33) holds the port
registers within -19.3 to +33.8 ps of the mean at SS on placement
parasitics. Its routing and sign-off figures are in
runs/top_route_36.rst as far as they were reached.

Every figure below names the run or script that measured it. W = 32
figures are kept where no W = 16 figure exists yet, and are marked so.

The following table gives the targets of the specification against what
has been measured so far.

| Limit | Target | Measured | Run or source |
|---|---|---|---|
| L1 score tile interval | 1,024 cycles | 1,024 at full fill rate and with every packet's last beat at cycle 1,018; 1,024 across job boundaries with each start written as soon as STATUS.pending reads 0 (1,454 before the third freeze) | bench runs workload, fill and job_boundary_rate (`FIGURE score_tile_cycles`, `FIGURE job_boundary_cycles`) |
| L8 V row read to last pair | 32 cycles | 29 | flow/metrics/latency.sh |
| Bench runs | 14 pass | 14 pass, 21.0 s; sign-off's bench check runs the first twelve, its limit | `bash tb/run.sh` on commit 8320829 |
| Shift mode times every register | no untimed register pin | 0 clock pins without a clock and 0 untimed data pins with the committed shift SDCs: tile 4,144 flip-flops and 70 gates, top 5,799 register cells (with the case on scan_en: tile 4,210 and 8,311, top 5,297 and 17,448) | flow/metrics/shift_untimed.tcl on the placed databases of tile_route_4 and top_place_25 |
| Mutants at the top, all modules | 26 of 30 | 29 of 30 | sign-off mutant run 7, doc/verification.rst section 6.1 |
| Mutants at the top, control | 14 of 20 | 19 of 20 | same run |
| Line and branch coverage | 90% | 100% and 100% with 22 elaboration-only points excluded | tests/coverage/run.sh |
| Reset leaves no control output unknown | none | 0 unknown in 66,719 checks, RTL and netlist form | tests/reset/run.sh |
| exp2 table against the specification | equal | 48 of 48 coefficients equal | tests/exp2/run.sh |
| Tile cells (estimate 26,000) | locked 52,000 | 41,342 (54,286 at W = 32) | tile synthesis, runs/cell_count.rst |
| Top own cells (estimate 16,000) | locked 32,000 | 22,268 at the third freeze (21,958 at the second, 23,215 at W = 32) | sign-off synthesis count, top_signoff_3; runs/cell_count.rst |
| Outline aspect ratio | about 1.3:1 | 1.268 (1.299 before the band was sized for its routing demand, design review row D19) | flow/floorplan.py derivation |
| Channels between tiles | ≤ 12 um | 4.32 and 2.16 um | flow/floorplan.py derivation |
| Tile utilization | 58% start | 57.7% synthesized | flow/floorplan.py |
| Top utilization | 52% start | 14.7% synthesized, 19.0% placed; the band's 33.75 um are set by its measured routing demand (design review row D19), not its cells | flow/floorplan.py, flow/check_floorplan.py on top_place_23 (open) |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS (27 checks) | tile_signoff_5 |
| Tile setup and hold, routed | ≥ 0 | func: +6.2 ps setup at SS, +3.0 ps hold at FF (-1.1 ps before the hold ECO, tile_signoff_3); shift: +3,223.7 ps setup at SS, +3.0 ps hold at FF | tile_signoff_5 |
| Tile static IR drop | 0.3% | 0.196% VDD, 0.192% VSS | tile_signoff_5 |
| Mutants in the tile, all modules and control | 85%, 70% | 28 of 30, 15 of 20 | tile_signoff_5 |
| Tile clock insertion | 230 ps share | 215.9 ps mean at SS after the tree stage | tile_cts_4 |
| Top band cut demand | fits the tracks | on the 24.3 um band: 1,247 nets at the centre cut, 1,529 at the worst (2,200 to 3,300 at W = 32); not counted on the 33.75 um band | flow/diag/cut_demand.tcl, top_place_22 |
| Top after the clock tree | ≥ 0 setup and hold | -14.0 ps setup, -2.6 ps hold (flow's figures, placement parasitics) with 335 hold buffers; port registers -19.3 to +33.8 ps from the mean at SS (-5.6 ps, -1.2 ps and 1,139 hold buffers in top_cts_29) | top_cts_33 |
| Top global routing | no overflow | none in the setup stage and none after the hold stage, which put 1,704 hold buffers in; -72.4 ps setup and -26.3 ps hold on global-routing parasitics (top_route_34: -136.9 ps and -32.3 ps with 2,552 hold buffers); the fill port's t gate tree still about 50 ps late at SS on the route | top_route_36 |
| Top detailed routing, DRC, LVS | clean | rebuilt top (top_route_36): 0 violations in the router's report after 12 iterations (54 min on 14 threads), not yet checked by sign-off; top_route_35: 0 violations in the router's report (49 min on 14 threads); sign-off's routing, drc (427 of 2,132 windows) and lvs checks find nothing; with the trunk rule's double width on M6 and M7, 12 M7.W.3, 19 M6.W.3 and 2 M6.AUX.3 markers and 3 rectangle-only shapes at the core_clk pin (top_signoff_3) | top_route_35, top_signoff_4 |
| Top setup and hold, routed | ≥ 0 | func: -113.5 ps setup at SS (385 endpoints), -11.7 ps at TT; hold -29.8 ps at SS, -34.5 ps at FF; every failing path from a fill_data port; shift hold the same | top_signoff_4 (open) |
| Clock insertion, skew | 595 ps, 100 ps | flat at SS on the flow's extraction of both levels: 501.2 to 721.4 ps, skew 220.2 ps (tile pins 309.0 to 369.3 ps, 188.9 to 234.3 ps inside the tiles); sign-off port skew 85.0 ps against 41.7 ps | flow/metrics/insertion.tcl on top_route_34's final netlists, top_signoff_3 (open) |
| Flip-flops behind clock gates | ≥ 92% | 99.41% for the block, 93.38% for the top's own (99.55% for the block at W = 32) | flow/metrics/gated_share.py on top_route_34 |
| SLVT share | ≤ 28% | 3.06% for the block, 2.94% for the top's own | flow/metrics/vt_share.py on top_route_34 |
| Power ratios idle, partial (standard cells) | ≤ 15%, ≤ 65% | block 2.6% and 53.3% at W = 32; not run at W = 16 | flow/metrics/power_ratio.py, top_signoff_2 (open) |
| Top static IR drop | 1.7% | 5.89% VDD (west strip), 21.83% VSS (channel between tile rows 1 and 0), design review row D24; 2.23% and 2.15% at W = 32 | top_signoff_4 (open) |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interfaces, design review, floorplan, verification and integration notes (reStructuredText) |
| rtl/ | SystemVerilog of both levels, one module per file |
| sim/ | simulation models of the SRAM macros and the integrated clock gate |
| model/ | Python reference model, its unit tests and the vector generator |
| tests/cases/ | vectors generated by model/gen_cases.py |
| tests/unit/ | unit testbenches of the arithmetic units, the tile and the ring |
| tb/ | self-checking top-level testbench |
| constraints/ | SDC per level and mode (func, shift) |
| flow/ | OpenROAD-flow-scripts configuration, hooks and floorplan generator |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table, run records and layout pictures |

## Tools

The project needs the tools installed on the ASAP7 chip machine: Verilator,
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (in `$FLOW_HOME`),
KLayout, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off. Only SIGNOFF PASS from `signoff run` counts as signed off.

## Test command

```
make ci
```

It runs the model's unit tests and the vector check, the unit testbenches,
the four-state reset check, coverage, the exp2 table check, the
measurement scripts against
their good and bad cases, the top-level testbench, `signoff run --only
lock,design,bench` on both levels and `--only mutants` on the top, the
tile's flow through placement with its scan chains, `signoff run --early`
on both levels, the floorplan check, a check that the committed bump feed
points follow the floorplan, and the tile's scan shift simulation, and
ends with a line `N passed, N failed`. `.ci/run` installs pytest and calls
it.

`make signoff` runs outside CI. It builds both levels from a clean checkout
to GDS, runs `signoff run` on each level, the power runs of the three
workloads and the own measurements (flow/metrics/final.sh, scan shift,
reset check and coverage), and writes the hand-off views to build/handoff.
It has not been run through to its end.

## Hand-off views

`make handoff` writes the views of both levels into build/handoff/abt_tile
and build/handoff/abt_top: the GDS and netlist of the final database
(`make final-tile`, `make final-top`), the LEF abstract and one Liberty
view per corner, SS, TT and FF (`make views-tile-final`, `make
views-top-final`), one SPEF per corner from the level's sign-off run in
build/signoff/abt_tile and build/signoff/abt_top, and the SDC of the func
and shift modes from constraints/. The top's GDS holds the tile's layout
and an empty cell for each SRAM. The target refuses the views if a level's
sign-off run was made on another database than its final one, and it ends
by listing every view and failing if one is missing or empty. No W = 16
views have been handed off, because the top has no final database and no
sign-off run at W = 16 (the tile's is run tile_signoff_5). doc/integration.rst gives the ports, clock, resets, ring
programming, power and scan behind these views.

Other targets: `make place-tile`, `make final-tile`, `make views-tile-final`,
`make place-top`, `make cts-top`, `make route-top`, `make final-top`,
`make handoff`, `make early`, `make check-floorplan`.
