.. ============================================================================
.. design_review.rst
.. Faults found in the plan and how they are covered
.. ============================================================================

=====================
Design review results
=====================

1 Scope
=======

The plan was reviewed against the customer's requirements before design
work, by readers who had no part in it. Each fault below was shown with a
concrete failing case. The fix is part of the specification, and the last
column names the test or run that covers it. Rows R1 to R10 come from the
first review of the plan, rows S1 to S4 from a second review, and rows D1
onwards from faults found while the specification was written. Rows V1 and
V2 come from a review of the revision that followed the first full pass
(W = 16, the top's band and fill pins, the clock budget). Rows D10 to D15
are the findings of the review of the first full pass, D16 a finding of
the W = 16 top's tree stage, D17 to D19 findings of its routing stage,
D20 a finding of the tree stage on the band of D19, D21 to D23
findings of detailed routing on that band, and D24 and D25 findings of
the first sign-off runs of the routed W = 16 top.

2 Findings
==========

The following table lists the findings in the order of the data flow.

==== ======== ============================================ ============================================ ============================================
Id   Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ============================================
R1   high     The next score tile's pass-0 rows were only  The pass-0 preload runs in pass 3 from the   Bench runs workload (score_tile_cycles = 512
              readable after the swap, so loading them     back pair once beat 99 of its packet is      over 17 tiles) and fill (bubbles, and a fill
              delayed every score tile by 16 to 48 cycles. written, with reads before fill writes.      delayed to its latest beat).
R2   high     A read issued just before hold froze the     Two-entry capture buffer per macro, never    Bench runs stalls (seeds 1 and 2) and
              read register was lost, and the frozen       frozen by hold. Reads stop one cycle before  expspread, with stalls at every offset of a
              address re-read unknown data.                the datapath freezes.                        key slot and at pass and tile boundaries.
R3   high     Masked slots kept every stage switching, so  Fully masked key slots issue no read or      Bench run partial (every masked pair +0).
              the causal-diagonal load stayed near 75 to   broadcast. Masked elements enter the tile    Power of the three workloads (a later run).
              85% of full load against 65%.                as invalid with a zero tag.
R4   medium   c and L were taken in base-2 units, so every The exp unit scales by log2 e in fixed       Model unit test of exp against double
              P was wrong for the saved natural values.    point, then evaluates exp2 (section 2.5).    precision. Bench run expspread.
R5   high     Tile root gates were shut during reset, so   Reset is ORed into every clock-gate enable.  Bench run resets from a random start.
              no tile flip-flop saw an edge and stale      The minimum reset length covers an edge at   Four-state reset run and gate-level runs
              valid bits survived.                         every flip-flop.                             (a later run).
R6   medium   Back-to-back jobs changed cfg_c while the    Each packet carries its job's softcap and    Bench runs twojobs and job_boundary_rate
              previous job still had scores in flight.     mask flags to its swap, and the column       (three jobs with different C and mask mode,
                                                           drives load cfg_c with the first beat of     tile after tile).
                                                           each pass, so the next job is taken while
                                                           the last tile of the job before runs.
R7   high     With out_ready only registered, the output   out_ready drives the FIFO head's load        Bench runs stalls, every beat checked once
              register advanced while out_ready was low.   enable and pop directly.                     and in order. Timing of the out_ready path.
R8   high     One row of all 13 macros with pin channels   The outline is derived from the trial        Floorplan derivation and the own floorplan
              is wider than the first die, and that die    netlist (tiles at 58%, SRAM row with pin     check in CI. Congestion map of the SRAM
              put the top near 41% utilization.            channels, top at 52%).                       channels (a later run).
R9   medium   RVT clock buffers cannot cover the 530 um    LVT clock buffers and gates, M7 trunk,       Flat insertion-delay and skew report (a
              from the pin to the far tile pin in 240 ps.  240 ps top and 300 ps tile.                  later run).
R10  high     One feed point per bump gave about 2.6%      Feed points on the M9 straps under each      signoff ir at both levels (a later run).
              static drop at the SRAM row.                 16 um pad, tighter mesh over the SRAM row.
S1   high     A core reset of one ring_clk period let the  The ring side cancels a pending request on   Bench run ring_reset_cycles (a core reset in
              core leave reset before the ring side saw    the synchronized core reset. The core takes  every ring_clk cycle of a start transfer).
              it, so the core took the same start again.   a request only after seeing it low since     Ring unit bench.
                                                           its reset. Minimum lengths include the
                                                           other domain's synchronizer.
S2   high     The order of score tiles in a job was not    Query-major order is fixed, with the tiles   Model test of the diagonal positions. Bench
              given, so the diagonal packets of a causal   above the diagonal not sent in causal mode   run fill (causal, NQ = NK = 3, diagonal
              job depended on an unstated assumption.      (section 3.1).                               packets 0, 2 and 5).
S3   medium   Fully blocked channels left the H-tree       The channels admit buffers only (soft        Own floorplan check. Clock tree and routing
              buffers and result repeaters no legal site.  blockages), with 25 windows fully open at    of the top (a later run).
                                                           the H-tree branch points. Their cells are
                                                           reported beside top utilization (D2).
S4   medium   A ring write after a start changed the       The start copies the configuration into a    Bench run twojobs (a write of C after the
              configuration of the job still waiting for   holding register, kept until taken. Pending  start, and a second start while pending).
              the core.                                    is readable, a second start is dropped and
                                                           flagged.
D1   high     A tile that swaps its row buffer on the      Every stage that reads the row buffer        Tile unit bench (pass change with the
              first beat of a pass computes the last keys  carries its own buffer select. Preloads      previous pass in flight). Bench run
              of the previous pass, still in flight, with  start no earlier than slot 16 of a pass.     workload.
              the new row's D.
D2   high     At the top's 52% over the open area, with    The band is sized for its placed cells at    Runs top_place_4 to top_place_11. Own
              hard-blocked channels, the band is 5.67 um   65% (spine buffers grow it 1.58 times), the  floorplan check (regions, soft channels,
              high. Global placement diverges below an     east column for the output FIFO (17.28 um).  buffers only in channels).
              overflow of 0.4 and legalization did not     The synthesized top then fills 30% of the
              finish in 53 minutes.                        open area, 41% placed, below the 52% start
                                                           (listed open). Channels are soft-blocked
                                                           for repeaters, and cells are spread in
                                                           their regions before legalization.
D3   high     cfg_c leaves one register for all 16 tiles   Each tile column has its own copies of the   Bench (12 runs) and mutants. Run
              with no repeater, 2.5 ns of wire delay at    reset, active, hold and cfg_c registers,     top_place_5.
              global placement. Reset, active and hold     loaded from the same next values, and the
              fan out the same way.                        band and the merge their own hold copies.
D4   medium   The tile synthesizes to 54,286 cells, twice  W stays 32, because W = 16 breaks limit      Record runs/cell_count.rst.
              the 26,000 estimate, and the die grows from  L1. The outline is derived from the trial
              about 165,000 to 243,860 um².                netlist.
D5   medium   A fill beat arrives 415 ps into the cycle    The fill port registers the end of a          Bench (12 runs). Runs top_place_10, 11.
              and its accept moved the packet count and    packet before it moves the packet state.
              the job flags in the same cycle, 627 ps      No swap can follow within a cycle, because
              short at placement (run top_place_5).        the write buffers drain first.
D6   medium   The merge's beat select drives all 256 data  The merge is cut into eight pair lanes,      Bench (12 runs). Run top_place_7.
              bits, which spread along 230 um of the       each with its own merge register, clock
              6.9 um wide east column: 1,015 ps at         gate and copies of the select registers,
              placement (run top_place_6).                 loaded from the same next values.
D7   medium   The t capture register selects between t     The select has one copy per 16-bit slice,    Bench (12 runs). Runs top_place_12 and
              macros 300 um apart from the sequencer's     and the merge and output FIFO have their     top_place_13 (placed WNS +3.0 ps).
              token, and the merge's skip registers take   own copy of the core reset register, each
              the core reset across the die: -57 ps at     loaded from the same next value as the
              placement (run top_place_11).                original.
D8   high     Over the tiles the top had only M7, since    The tile's abstract gives M5 and M6 as       Runs top_route_1, top_route_2 and
              the abstract blocked M1 to M6, and the       routed. Row channels are cut from 5.94 to    top_place_17 (runs/top_route_1.rst).
              band's 10.8 um held 670 horizontal tracks    2.16 um, and the band takes the 15.12 um     Global routing of the top (run
              against 2,240 to 3,310 nets across each      inside the frozen outline (25.92 um).        top_route_3: overflow 779,699). Runs
              cut: global routing overflowed (1.73         Top utilization falls to 18.4%               top_route_7a and 7b
              million after one iteration). The global     (synthesized, listed open). The top's        (runs/top_route_7.rst): 753,060 read
              router also read the blocks' abstracts as    routing stage reads block masters as core    as blocks, 372,407 as core cells after
              blocking M5 and M7 beyond their layers       cells for the route                          one iteration; the band's horizontal
              (flow/diag/grt_macro_obs.py).                (flow/abt_top/global_route_congested.tcl).   overflow is still open.
D9   high     The SRAM row sat on the row grid alone       flow/floorplan.py puts each SRAM's origin    Run top_route_9 (DRT-0418, DRT-0255),
              (389.88 um), which put every fakeram pin     on the 0.048 um M4 pitch (389.904 um).       runs/top_route_9.rst. Run top_route_11
              half an M4 track off, and detailed routing                                                routed past the pins.
              stopped at the R0 macros' pins.
D10  high     The first full pass counted 54,286 cells a   W = 16: the score tile takes 1,024 cycles    Bench run workload (score_tile_cycles =
              tile and 891,791 for the block, about twice  (the locked interval goal). A half-dot       1,024). Record runs/cell_count.rst.
              the estimates, and the top could not route   spans two cycles, with both groups aligned   Unit benches halfdot and tile against the
              its band at that size (run top_route_11).    to the common largest exponent.              model.
V1   high     Counted from the block pin, a port register  Each port's budget is referenced to the      Sign-off port budgets and port skew at SS
              clocked with the tiles' registers put        mean clock arrival at that interface's port  and FF. Flat insertion and skew report
              out_data near 617 ps against 473 ps, and     registers, because the partner blocks        over every flip-flop (flow/metrics/
              every fill input needed about 150 ps of      balance to the same spine point. Port        insertion.tcl).
              hold delay.                                  registers stay within the skew limit of
                                                           each other, and fill input hold is
                                                           budgeted next to the spread pins.
V2   medium   With dO at both ends of the SRAM row and t   dO and L/D stand west of V and t east of it  Cut demand at placement by driver
              on both sides of V, the row and t buses      (flow/floorplan.py). The row preload port    (flow/diag/cut_demand.tcl), before and
              crossed the centre cut twice, about 320      is 128 bits. The fill pins are spread over   after. Global routing without overflow
              more nets at the cut that overflowed.        the row to relieve its vertical entry.       before detailed routing.
D11  high     Each tile column took its own copies of the  Each band bus crosses any vertical cut once, Cut demand at placement by driver
              V and row data from the band's centre, so    and each column's drive registers tap it     (flow/diag/cut_demand.tcl): 1,247 nets at
              about 1,350 repair and hold buffers, 396 V   where it passes the column                   the centre cut and 1,529 at the worst (run
              and 257 row capture mux outputs crossed the  (abt_column_drive). The quarter is selected  top_place_22). Global routing with no
              centre cuts: 2,200 to 3,300 nets (run        after the capture registers, so each bus is  overflow (runs top_route_17 and 18).
              top_route_7).                                128 bits.
D12  medium   The 259 fill pins entered in a 25 um slot    The fill pins are spread along the north     Global routing overflow maps
              above the V macros, so their wires crowded   edge over the SRAM row, alternating M5 and   (runs/top_route_14_overflow.png,
              the row's vertical entry there.              M7, which the macros leave free              runs/top_route_17_overflow_5.png): none at
                                                           (flow/abt_top/pins.tcl). The fill bus still  the north edge. Fill port timing after
                                                           crosses the centre and is counted in the cut routing (open).
                                                           demand.
D13  high     The top's tree reached the tile pins about   The trunk and H-tree run on M6 and M7 with a Tree stage reports (runs top_cts_14 to
              440 ps after the block pin over 671 um of M5 rule of double width and spacing and LVT     top_route_18: tile pins 357.8 to 381.5 ps,
              with repeaters every 60 um, and the tile     repeaters every 120 um; the tile's clock     still over the 300 ps share). Flat insertion
              added 274 ps: flat insertion 679.6 to        cells are SLVT (215.9 ps mean insertion, run and skew report
              1,173.8 ps (run top_signoff_1).              tile_cts_4).                                 (flow/metrics/insertion.tcl), not yet run at
                                                                                                        W = 16.
D14  high     The top's registers were delayed to match    Lockup latches between tiles are clocked     Tree stage of run top_route_18: 237 hold
              the tiles', and repair then added 9,188 hold from their launching tile's H-tree leaf. The buffers (10 by repair, 227 at the pins),
              buffers (W = 32). At W = 16 the lockup       tree builder's buffers stand at most 40 um   three port endpoints left. Sign-off hold at
              latches between tiles hung on the register   apart in 30 um sink clusters, the ungated    FF (open until the top is routed).
              tree (-214.1 ps at FF, run top_cts_15), and  tree is balanced to the gated trees
              the ungated register tree and the gated      (clock_balance.tcl), and endpoints that
              trees, level at SS, stood 146 to 166 ps      repair leaves get delay buffers at their
              apart at FF (run top_cts_16).                pins (hold_fix.tcl).
D15  high     With SKIP_INCREMENTAL_REPAIR = 1 nothing     The routing stage repairs design and timing  Routing stage of run top_route_18 (123 slew
              repaired the nets that global routing        on global-routing parasitics                 nets left for it). Sign-off electrical and
              lengthened: 4,176 slew pins and -1,461.4 ps  (flow/abt_top/route.mk). The tree stage      slack checks (open until the top is routed).
              setup at sign-off (run top_signoff_1).       repairs slew against the 320 ps limit on
                                                           placement parasitics first, which took 1,199
                                                           nets out of the routing stage's 52-minute
                                                           repair (run top_route_17).
D16  high     fill_valid and out_ready reach clock-gate    Mended in the RTL for fill_valid. The fill   Bench runs fill, stalls and expspread (fill
              enables within the cycle (abt_fill_port,     port's four buffer gates open on fill_ready  gaps while fill_ready is high), with the
              abt_output_fifo). A gate is clocked about    and the beat phase, both registers, so       gate check of tb/internal. Flow setup
              220 ps before its registers, the depth of    fill_valid reaches no gate enable. A ready   reports of runs top_cts_19, top_route_18,
              its subtree, so the enable keeps about 120   buffer is idle in that cycle, so a capture   top_cts_22 and top_cts_25; the next top run.
              ps after the 415 or 335 ps budget, against   without a transfer loads only data that its  Sign-off slack (open).
              about 160 ps of path: -60 to -95 ps at SS    valid flag ignores. out_ready still reaches
              (runs top_cts_19, top_route_18).             the output FIFO's head gate (-27.1 ps in
                                                           top_route_32, read with placement
                                                           parasitics). Tried before:
                                                           delay buffers at the gates' clock pins
                                                           (top_eco_trial_1 and 2), gate copies beside
                                                           their registers (top_cts_22) and the gates
                                                           moved down to their trees' leaves
                                                           (clock_gate_leaves.tcl, top_cts_25), which
                                                           left the enables at -57.6 ps after setup
                                                           repair (top_route_29).
D17  high     The fill port's t, v and dO gated trees (263 Partly mended. Splitting leaves over 60 um   Global-routing probes top_route_22 (scratch),
              registers each over 130 to 175 um) are weak  (clock_leaf_split.tcl, top_cts_23) cut the   top_route_23 and top_route_26. Sign-off hold
              on routed parasitics: a leaf of 24 registers route's hold before repair from -94.5 to     (open).
              over 137.4 um clocked its last register 82   -71.7 ps, but the level above then drove ten
              ps after the leaf at a 261 ps slew, and 540  loads in 93 ps. The tree stage now clusters
              of 1,091 hold endpoints after the routing    those trees' leaves again, 17 leaves of 4 to
              stage's setup repair came from fill_data,    20 um each (clock_leaf_recluster.tcl,
              the worst at -130.7 ps (top_route_22
              checkpoint routed again). The tree stage     top_cts_24): hold before repair -38.8 ps
              estimates clock wires at M5 on placement.    (top_route_26).
D18  medium   The routing stage's hold step put 3,586      The hold step is a stage of its own          Routing stage of run top_route_22 (flow log
              buffers at 1,404 endpoints; legalizing them  (global_route_hold.tcl): every standing cell and congestion report); hold stage of run
              through the region spreading moved 42,555    is locked while the new buffers are          top_route_25 (flow log 5_1_grt.log).
              cells (43,391 um in all), and the            legalized, and the top is routed again from
              incremental route ended congested at 69      the start. top_route_25: 2,629 buffers, no
              gcells with -252.6 ps setup (top_route_22).  standing cell moved, overflow 13.
D19  high     The band's height (24.3 um) is sized for the The band is sized for the demand that the    Detailed routing of run top_route_25;
              618 bus nets across its centre cut on M2 and probe measured, 1.107 times the capacity of  global-routing probes of top_route_27's
              M4 at 70% use (flow/floorplan.py), without   its worst gcell column at the platform's     database (runs/top_route_25.rst section 6).
              its local nets or the tracks that pin access 0.25, at 80%: 33.75 um, die 511.92 x 403.65  First global route of top_route_31: no
              takes. The global route passes only with     um (flow/floorplan.py). Global routing keeps overflow after 15 iterations
              0.05 to 0.15 of each layer kept back, and    0.25 of M2 to M4 and 0.15 of M5 to M7        (runs/top_route_30.rst). Detailed routing:
              detailed routing then found 103,268          (grt_pre.tcl).                               section 4 of that record.
              violations after one iteration and 81,072
              after two (top_route_25). With the
              platform's 0.25, 2,130 gcells of the band
              overflow after ten iterations.
D20  high     Each SRAM's clock buffer stood at its pin,   The run is repeated by BUFx8 stages at most  Tree stages top_cts_26 (without) and
              fed over 55 to 130 um of wire from a tree    40 um apart, and the tap climbs the tree     top_cts_27 (with); routing stages
              net. That delay is mostly wire and about as  until the SRAM is clocked 60 ps before the   top_route_30 and top_route_31
              slow at FF as at SS: a dO SRAM was 29 ps     registers' mean at SS, for at most eight     (runs/top_route_30.rst). Sign-off timing
              late at FF and 180 ps early at SS against    levels (clock_sram_chain.tcl). Ten SRAMs     (open).
              its registers (top_route_26), its inputs     stay short of the 60 ps, four of them after
              took hold buffers at FF and its address      the mean, by up to 45.6 ps at SS
              missed setup at SS (-159.4 ps,               (top_cts_27).
              top_route_29).
D21  high     The band's cells were spread along the band  The band is spread at 35% and the east       Placed density by bin against the violation
              only, at 85%, each at the height that global column at 50%, and each run of about 5 um    report (flow/diag/placed_density.py); first
              placement gave it, and the output FIFO was   along a box spreads its cells evenly across  iteration of detailed routing of
              packed at 85 to 90% in the east column. The  it, in their order (regions.tcl). Setup      top_route_32: 22,257 violations against
              band's cells stood at up to 95% along its    falls by about 75 ps at global routing, on   48,361 (runs/top_route_32.rst). A finished
              top and bottom rows and the FIFO at up to    the fill port's input paths, whose capture   detailed route (open).
              97%. In the first iteration of detailed      registers leave the band's top row
              routing, bins under 40% dense had 0.2 to 1.4 (top_route_32).
              violations per um², bins at 80 to 99% 7.2 to
              8.0 (top_route_31).
D22  high     pdngen left the top's core grid straps over  The tile grid has a halo of 0.5 um, and      flow/diag/pdn_over_tiles.tcl (fails on the
              the tiles: 1,568 supply shapes on M5         pdn_trim.tcl cuts every supply wire on M3 to old floorplan, passes on the new one);
              (38,288.8 um) and 712 on M6 (46,842.2 um),   M6 back to outside each tile and its halo    check_power_grid on both supplies;
              away from the tile's own straps, where the   and removes the vias there, keeping the M6   runs/top_route_32.rst section 6. The top
              tile's abstract blocks M1 to M6. Detailed    to M7 vias on the tiles' supply pins.        then routed with no violation and its LVS
              routing could not repair 177 violations                                                   trace passes (top_route_34, top_signoff_3).
              against them at the edge of tile row 1                                                    The static drop fails, row D24.
              (top_route_32).
D23  medium   The clock trunk's non-default rule doubled   Before detailed routing the rule keeps the   top_route_34 with double width kept on M6
              the width on M4 and M5, where the trunk only default width on M4 to M7 and double spacing and M7: 0 router violations, but sign-off
              climbs through stacked vias, and its wide    (detail_route_pre.tcl). Double width on M6   found 12 M7.W.3, 19 M6.W.3, 2 M6.AUX.3 and 3
              pads broke the rectangle-only rule of every  and M7 breaks the kit's M6.W.3 and M7.W.3,   rectangle-only shapes at the rule's wires
              ASAP7 routing layer: 195 to 350 violations   which forbid a width across a wire that is   and the core_clk pin (top_signoff_3).
              in every iteration, all on the rule's nets   an even multiple of the minimum.             top_route_35 with the default width
              (top_route_31, top_route_32).                                                             everywhere: routing and drc of top_signoff_4
                                                                                                        find nothing, on 427 of 2,132 DRC windows.
D24  high     pdn_trim.tcl (row D22) cut every supply      pdn.tcl sets the M6 pitch to the tile row    On a floorplan made with the change every
              strap on M3 to M6 back outside the tiles and pitch divided by a whole number (79.38 / 18  row channel holds 235 M5 to M6 and 47 to 50
              their halos, so a channel keeps only the     = 4.41 um) and its offset so that a VDD and  M6 to M7 vias of each net, check_power_grid
              strap pieces inside it. Static drop 21.83%   VSS pair lies in the middle of every row     finds both nets connected and
              on VSS in the channel between tile rows 1    channel and of the strip under the array.    pdn_over_tiles.tcl passes. The via counts
              and 0 and 5.89% on VDD in the west strip     The column channels and the west strip reach were read by a scratch script. Placement,
              (top_signoff_3). In that channel (y = 240.30 them over their own M5 straps.               routing and sign-off static drop with it
              to 242.46 um) the final database holds 219                                                (open).
              M5 to M6 and 44 M6 to M7 vias of VDD but 15
              and 4 of VSS: the VSS M6 strap at y =
              240.216 to 240.504 um reached into tile row
              1 and was cut, and no other lies inside the
              channel.
D25  high     Sign-off of the routed top failed port skew: The tree stage and both global-routing       Tree stage top_cts_33: port registers -19.3
              the fill port's registers lay 133 ps early   stages measure the 1,311 port registers with to +33.8 ps at SS and -20.6 to +22.9 ps at
              to 85 ps late against the registers' mean at the SDC's own mean and move their leaves     FF, 335 hold buffers. Routing stage and
              SS (277 of 1,311 over 41.7 ps), which also   towards it: a delay buffer before an early   sign-off: runs/top_route_36.rst. Trials
              made the fill_data setup (-113.5 ps) and     leaf, a late subtree's top lifted up the     top_cts_30 to 32 show the ways that failed
              hold (-34.5 ps) misses; 255 clock pins       tree by its lateness, a late leaf's driver   (a late leaf given a buffer from the level
              slewed over 60 ps at TT, at the lockup       sized up, a far register moved to a nearby   above; a lift into a held gate).
              latches between tiles (181.7 ps, hung on the leaf of its gate (clock_port_balance.tcl).
              tiles' leaf nets), the output FIFO's head    Tree drivers whose clock pins slew over 75
              and entry registers and the broadcast's t    ps at SS are sized up, and split at their
              registers (top_signoff_4). The tree stage's  largest size. The lockup latches get 12
              M5 estimate had the port registers' leaves   buffers of their own (clock_htree.tcl).
              level; the global route found trees 30 to 93
              ps late.
==== ======== ============================================ ============================================ ============================================
