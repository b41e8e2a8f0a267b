# Mosbachite-ABT

Mosbachite-ABT is the attention-backward score-gradient block of a training
accelerator, built on ASAP7 for 1.2 GHz. For each 64 x 64 score tile it forms
dP = dO·V^T from FP8 operands, recovers P = exp(c·t − L) from the saved
softcap value t, and streams dS = P·(dP − D)·(1 − t²) and P to the tensor
engine as BF16 pairs, bit-exact against the reference model. The block is a
top level (abt_top) with 13 SRAM macros, a fill port, a sequencer, the V, t
and row broadcasts, an output merge and a configuration ring, around 16
copies of one hardened tile (abt_tile) in a 4 x 4 array.

![Placed top, cells coloured by region](runs/top_place_16.png)

The picture is the placed top of run top_place_16 (572.4 x 439.02 um): the
13 SRAMs along the north edge, the 16 tiles in dark grey, the band under
the SRAM row (broadcast in pink, fill port in yellow), the output merge and
FIFO as one block in the east column beside the output pins (cyan), the
ring in the west strip (orange), and repeaters in grey in the channels.
The placed tile is runs/tile_place_4.png.

## Status

The RTL of both levels is complete at full size (W = 32 products per tile
per cycle) and passes its top-level testbench. RTL freeze is declared at
commit 8d2f55a: later changes are to tests, constraints and flow only, and
coverage runs in CI from here on.

The tile is signed off: rebuilt from the checkout, its whole `signoff
run` on the routed tile ends SIGNOFF PASS (run tile_signoff_2,
runs/tile_signoff_2.rst). The top has a finished layout and GDS, written
on the first pass of detailed routing. Its whole `signoff run` has run on
it in one call (run top_signoff_2, runs/top_signoff_2.rst), after a first
run in groups (top_signoff_1, runs/top_signoff_1.rst). It is not signed
off. Global routing ends with an overflow of 36,392 at the centre of the
band and the SRAM row (run top_route_11, runs/top_route_9.rst), and the
first detailed routing pass leaves shorts and spacing errors under the V
macros, which the routing, DRC and LVS checks report. Setup misses by
1,461.4 ps on nets that the router detoured and that no repair followed,
and the static drop is 2.23% against 1.7%. Open
items are listed with their figures in signoff/pending. Every figure below
names the run or script that measured it.

The following table gives the targets of the specification against what has
been measured so far.

| Limit | Target | Measured | Run or source |
|---|---|---|---|
| L1 score tile interval | 512 cycles | 512 | bench run workload (`FIGURE score_tile_cycles`), sign-off bench check |
| L8 V row read to last pair | 32 cycles | 26 | flow/metrics/latency.sh |
| Bench runs | 12 pass | 12 pass, 16 s | `bash tb/run.sh` |
| Mutants at the top, all modules | 26 of 30 | 29 of 30 | `signoff run signoff/abt_top.toml --only mutants`, doc/verification.rst section 6.1 |
| Mutants at the top, control | 14 of 20 | 18 of 20 | same run |
| Mutants in the tile, all modules | 85% | 90% (27 of 30) | tile_signoff_1, doc/verification.rst section 6.2 (mutants check passed again in tile_signoff_2) |
| Mutants in the tile, control | 70% | 75% (15 of 20) | tile_signoff_1 |
| Line and branch coverage | 90% | 100% and 100% with 22 elaboration-only points excluded (96.4% and 97.0% without) | tests/coverage/run.sh |
| Reset leaves no control output unknown | none | 0 unknown in 51,301 checks, RTL and netlist form | tests/reset/run.sh |
| Scan shift through every chain | pass | tile 4 chains pass and top 17 of 17 chains pass (5,304 shift cycles) on the final databases, with tile shift models | tests/scan/run.sh, top_signoff_1 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS | tile_signoff_2 (rebuilt tile) |
| Tile setup and hold, routed | ≥ 0 | +2.0 ps setup at SS, +1.7 ps hold at FF | tile_signoff_2 |
| Tile static IR drop | 0.3% | 0.202% | tile_signoff_2 |
| Tile insertion and port skew | 300 ps share | 274 ps mean at SS, port registers within 27 ps of it (tile_signoff_1); port skew 29.6 ps, clock skew 45.7 ps (tile_signoff_2) | tile_signoff_1, tile_signoff_2 |
| Top setup WNS at SS, placed | ≥ −42 ps | +20.0 ps, TNS 0 (25.92 um band) | top_place_18 |
| Top after the clock tree | ≥ 0 setup and hold | −134.6 ps setup, −111.0 ps hold (flow's own figures), 9,188 hold buffers | top_cts_13 (open) |
| Top global routing | no overflow | 36,392 after ten iterations with lower layer adjustments (187,530 after five with the platform's, run top_route_8); at the centre of the band and SRAM row; setup −1,373.0 ps, hold −377.0 ps at global routing | top_route_11, runs/top_route_9.rst (open) |
| Top detailed routing | no violation | 343,928 violations after the first pass (top_route_12); in the finished layout 105,848 shorts, 0 of 46,212 nets open, LVS 1,128 shorts, DRC fails 24 of 27 rules on 511 sampled windows | top_route_12, top_signoff_1 (open) |
| Top setup and hold, routed | ≥ 0 | −1,461.4 ps setup at SS (5,781 endpoints), −332.2 ps hold at SS, −329.9 ps at FF | top_signoff_1, top_signoff_2 (open) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; routing, ir, drc, lvs, slack, clocks and electrical open; goals and record failed only on their stale pending rows, since removed | top_signoff_2 (open) |
| Flat timing, both levels | ≥ 0 | func SS setup −1,461.4 ps, hold −332.2 ps; func FF setup −789.0 ps, hold −329.9 ps; shift SS setup −633.4 ps, hold −332.2 ps; shift FF setup −317.1 ps, hold −329.9 ps; 0 untimed register pins | flow/metrics/flat_timing.tcl, top_signoff_2 (open) |
| Func false path to scan data inputs | proof | 83,986 scan flops with SE held at 0, 64 lockup latches drive only scan inputs | flow/metrics/scan_paths.tcl, top_signoff_2 |
| Tile utilization | 58% start | 58.6% placed, 63.1% routed | tile_place_4, flow/metrics/utilization.py on the routed tile |
| Top utilization | 52% start | 18.4% synthesized (band 25.92 um since run top_place_17); 30.94% of the open rows, final | flow/floorplan.py, flow/metrics/utilization.py (open) |
| Outline aspect ratio | about 1.3:1 | 1.304 (572.4 x 439.02 um) | flow/floorplan.py derivation |
| Channels between tiles | ≤ 12 um | 4.32 and 2.16 um | flow/floorplan.py derivation (row channels 5.94 um until run top_place_16) |
| Tile cells (estimate 26,000) | locked 52,000 planned | 54,286 | tile synthesis, runs/cell_count.rst |
| Top own cells (estimate 16,000) | locked 32,000 planned | 23,895 | top synthesis of run top_place_16 |
| Flip-flops behind clock gates | ≥ 92% | tile 99.94%, top 95.31%, block 99.55% (final) | flow/metrics/gated_share.py, top_signoff_2 |
| SLVT share | ≤ 28% | tile 2.01%, top 4.00%, block 2.09% (final) | flow/metrics/vt_share.py, top_signoff_2 |
| Clock insertion, skew | 595 ps, 100 ps | 679.6 to 1,173.8 ps, skew 494.2 ps, flat at SS on the final netlists | flow/metrics/insertion.tcl, top_signoff_1 (open) |
| Power ratios idle, partial (standard cells) | ≤ 15%, ≤ 65% | block 2.6% and 53.3% of 436.59 mW; tile 1.7% and 48.9% of 23.69 mW; top's own cells 8.6% and 82.0% of 57.58 mW | flow/metrics/power_ratio.py on the power runs of top_signoff_2 (open for the top's cells) |
| Top static IR drop | 1.7% | 2.23% VDD, 2.15% VSS | top_signoff_1 (open) |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interfaces, design review, floorplan and verification (reStructuredText) |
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
the four-state reset check, coverage, the measurement scripts against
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
reset check and coverage), and writes the hand-off views (GDS, LEF,
Liberty per corner, netlist, SPEF and SDC) to build/handoff. It has not
been run through to its end: the top's routing stages were first run in
this state of the flow and did not finish here.

Other targets: `make place-tile`, `make final-tile`, `make views-tile-final`,
`make place-top`, `make cts-top`, `make route-top`, `make final-top`,
`make handoff`, `make early`, `make check-floorplan`.
