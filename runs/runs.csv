run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
tile_place_1,3_place,-148.3,-16448.7,,,,6797
tile_place_2,3_5 (stopped),,,,,,6654
tile_place_3,3_place,-5.9,-23.4,,,,6660
top_place_1,3_3 (failed GPL-0301),,,,,,
tile_place_4,3_place,-4.6,-9.4,,,,6781
top_place_2,3_3 (failed GPL-0301),,,,,,
top_place_3,3_3 (diverged),,,,0.83,,
top_place_4,3_4 (resized; detailed placement stopped after 53 min),-2053.4,-1975042.8,,0.43,,3970
top_place_5,3_place,-157.4,-4990.7,,0.45,,5476
top_place_6,3_place,-244.1,-333451.2,,0.45,,5471
top_place_7,3_place,-471.9,-345589.8,,0.45,,
top_place_8,3_place,-457.4,-314510.4,,0.45,,
top_place_9,3_5 (stopped before repair),-889.8,,,0.45,,
top_place_10,3_place,-53.8,-105.5,,0.45,,
top_cts_1,4_1 (stopped; register tree 3.3 ns),,,,,,
top_place_11,3_place,-57.2,-411.8,,0.45,,5569
tile_place_5,3_place,-7.3,-13.9,,,,6837
tile_cts_1,4_1 (stopped in setup repair),-147.8,-101928.9,-99.2,,,
tile_cts_2,4_cts,-245.9,-31957.6,-23.2,,,7577
tile_cts_3_hb,4_cts (HB cells freed),-29.8,-1059.9,2.4,,,7222
tile_cts_3,4_cts (HB cells barred),-8.6,-25.6,-9.2,,,7277
tile_route_1_grt,5_1_grt,-17.7,-899.1,,0,,7338
tile_route_1,6_final (sign-off tile-full),2.0,0,-6.0,0,0,7295
tile_eco_1,6_final (sign-off tile-eco),1.8,0,3.2,0,0,7295
top_place_12,3_5 (failed DPL-0036 in the west strip),,,,,,
top_place_12b,3_place,-11.0,-20.7,,,,
top_place_13,3_place,3.0,0,,,,
top_place_14,3_5 (stopped; netlist out of date),,,,,,
top_place_15,3_place (scan_en setup -2.7 ns),-2738.5,-9660478,,,,
top_place_16,3_place,4.6,0,34.8,,,
top_cts_2,4_1 (failed RSZ-0060 after 9860 hold buffers),,,,,,
top_cts_3,4_1 (failed DPL-0036; band 76%),-111.7,,-26.4,,,
top_cts_4,4_1 (stopped),,,,,,
top_cts_5,4_1 (stopped; setup repair stalled),,,,,,
top_cts_6,4_1 (stopped; setup repair stalled),,,,,,
top_cts_7,4_1 (failed DPL-0036; band 81%),-116.2,,-169.9,,,
top_cts_8,4_cts,-223.5,-156590.3,-151.0,,,
top_route_1,5_1_grt (stopped in extra overflow iterations 14 of 30 after 2 h 30 min),,,,,,
top_route_2,5_1_grt (one iteration on the shapes abstract; stopped by design),,,,1733682,,
top_place_17,3_place,12.9,0,,,,
top_cts_9,4_cts,-157.1,-72119.6,-166.0,,,
top_route_3,5_1_grt (one iteration check),,,,779699,,
top_route_4,5_1_grt (stopped after 63 min; rounds of NDR removal),,,,,,
top_route_5,5_1_grt (failed GRT-0116 at the incremental route after power recovery; 35 min),,,,540179,,
top_route_6,5_1_grt (own stage; detailed routing started),-672.8,-603515.9,-316.7,540179,,
tile_route_2,6_final (rebuild; sign-off slack -1.7 ps),-1.7,-3.5,1.7,,,
tile_signoff_2,6_final (setup ECO; sign-off tile SIGNOFF PASS),2.0,0,1.7,,0,
top_place_18,3_place (rebuild),20.0,0,,,,
top_cts_10,4_cts (9632 hold buffers),-183.0,-65273.1,-158.0,,,
top_route_7a,5_1_grt (one iteration; block masters as blocks),,,,753060,,
top_route_7b,5_1_grt (one iteration; block masters as core cells),,,,372407,,
top_route_7c,5_1_grt (one iteration; core cells and lower adjustments; not taken),,,,226608,,
top_cts_11,4_cts (late register leaves climbed; taken back),-283.4,-109270.6,-193.5,,,
top_cts_12,4_cts (committed flow again; as top_cts_10),-183.0,-65273.1,-158.0,,,
top_route_8,5_1_grt (own stage; five iterations; block masters as core cells),-616.9,-566676.2,-214.0,187530,,
top_route_9,5_2_route on the global route of top_route_8 (stopped: DRT-0255 at R0 SRAM pins off the M4 tracks),,,,187530,,
top_route_10,5_1_grt (scratch; layer adjustments 0.15/0.10/0.05; fifteen iterations),,,,43974,,
top_cts_13,4_cts (SRAMs on the M4 pitch),-134.6,-39386.1,-111.0,,,
top_route_11,5_1_grt (own stage; ten iterations; layer adjustments 0.15/0.10/0.05),-1373.0,-585464.2,-377.0,36392,,
top_route_12,5_2_route (first pass only; by hand on the global route of top_route_11),,,,36392,343928,
top_route_13,5_1_grt (trial: band and west strip placed at 45% density; stopped after global routing),-161.3,-86167.4,-184.0,40995,,
top_signoff_1,6_final on the route of top_route_12; sign-off in groups,-1461.4,-948400.0,-332.2,,,7101
top_signoff_2,6_final of top_signoff_1; whole sign-off run in one call,-1461.4,-948400.0,-332.2,,,7101
tile_place_6,3_place (W = 16),-20.2,-159.8,,,,
tile_cts_4,4_cts (W = 16; SLVT clock cells; mean insertion 215.9 ps at SS),0.1,0.0,5.4,,,
top_trial_1,4_cts and a global routing probe (W = 16; placed tile's views),-69.5,,3.0,62049,,
top_trial_2,4_cts and a global routing probe (captures under their macros; taken back),-108.8,,-448.0,84661,,
tile_route_3,5_route (W = 16),,,,0,0,
tile_eco_2,6_final (hold ECO: 8 cells one Vt slower),6.5,0,3.3,,0,
top_place_20,3_place (W = 16; second outline; final tile views),7.3,0,,,,
top_cts_14,4_cts (H-tree on a double-width rule; 18 hold buffers),-61.8,,-134.7,,,
top_route_14,global routing probe on top_cts_14 (five iterations),,,,687,,
top_route_15,global routing probe on top_cts_14 (15 iterations),,,,177,,
tile_signoff_3,6_final before the hold ECO; stopped after 21 checks,6.5,0,-1.1,,0,
tile_signoff_4,6_final of tile_eco_2; whole sign-off SIGNOFF PASS,6.5,0,3.3,,0,
top_place_21,3_place (V pin channels 21.06 um; t and L/D channels 5.4 um),15.1,0,,,,
top_cts_15,4_cts of top_place_21 (lockup latches still on the register tree),-70.6,-752.3,-214.1,,,
top_route_16,global routing probe on top_cts_15 (15 iterations),,,,0,,
top_cts_16,4_cts (lockup latches between tiles on their tiles' H-tree leaves),-75.1,-1125.5,-67.7,,,
top_cts_17,4_cts (hold_fix.tcl at the pins: 500 buffers; 16 port endpoints left where setup and hold conflict),-75.4,-1176.1,-63.5,,,
top_cts_18,4_cts trial: ungated register tree balanced to the gated registers before the H-tree (one delay buffer out),,,,,,
top_cts_19,4_cts trial: as top_cts_18 with buffers at most 40 um apart and 30 um sink clusters (hold_fix 227 buffers),-71.8,-2925.2,-12.1,,,
top_cts_20,4_cts trial: SRAM clock buffers beside their tree driver (SRAMs climbed the whole tree; taken back),-75.7,-7312.7,4.8,,,
top_cts_21,4_cts trial: balance after the SRAM climb (removed buffers that fed gated trees; taken back),,,,,,
top_route_17,5_1_grt of top_cts_17: stage's own global route with the trunk rule ends with no overflow after 15 iterations; repair_design 52 minutes (2366 buffers on 1199 slew nets); legalization stopped (DPL-0036),-295.6,-51531.8,-92.3,0,,
top_eco_trial_1,timing trial on top_cts_19: two BUFx4 ahead of the eleven port-enabled clock gates (enables -8.1 to -25.4 ps; dO SRAM write data -65.4 ps),-65.4,-1955.6,,,,
top_eco_trial_2,timing trial on top_cts_19: four BUFx4 ahead of those gates (enables +20.1 to +75.4 ps; worst elsewhere),-116.5,-5717.1,,,,
tile_power_1,power check of tile_signoff_4's database in three workloads (full 13.887 mW; partial 49.1%; idle 3.3%),,,,,,
top_route_18,5_1_grt of the committed tree stage: no overflow; repair_design 325 s (123 nets); setup -94.7 ps after repair; hold pass ended by hand at -142.5 ps (TNS -7822 ps) before detailed routing,-94.7,,-142.5,0,,
top_route_19,5_1_grt alone on top_route_18's tree stage: setup repair without buffer removal (TNS -631.6 ps over 28 endpoints; 1746 s); stopped before hold_fix; no overflow,-94.6,-631.6,,0,,
top_cts_22,tree stage trial: port-enabled clock gates copied (10 gates into 89; enables -56.1 ps; copies' registers 663 to 765 ps; not taken),-75.8,-6050.2,0.6,,,
top_route_20,5_1_grt: no overflow; setup repair without buffer removal; hold_fix.tcl on global-routing parasitics rerouted at every insertion; ended by hand,-94.6,-631.6,,0,,
top_route_21,5_1_grt: hold_fix.tcl crashed the stage (signal 11 in getProperty) after setup repair,,,,0,,
top_route_22,5_1_grt: 1404 hold endpoints and 3586 buffers; legalization moved 42555 cells; incremental route congested at 69 gcells (overflow column); detailed routing ended by hand in its first iteration (60743 violations at 50%),-252.6,-28609.5,-50.0,69,,
top_cts_23,tree stage trial: leaves over 60 um split (3 leaves of the fill port's gated trees into 15 groups; not taken),-93.4,-8685.1,-16.5,,,
top_route_23,global routing probe of top_cts_23 before repair (763 hold endpoints under 6 ps; 558 negative),-223.4,,-71.7,0,,
top_route_24,global routing probe of the committed tree stage with set_routing_layers -clock M4-M7 given again: same usage and slack as the stage's route before repair,-246.7,,-94.5,0,,
top_route_25,5_1_grt hold stage (global_route_hold.tcl) from top_route_22's setup checkpoint: 1091 hold endpoints and 2629 buffers; no standing cell moved; routed again from the start,-121.6,-14645.9,-43.4,13,,
top_route_25,5_2_route: detailed routing of that route ended by hand after two iterations (103268 then 81072 violations),,,,,81072,
top_cts_24,tree stage with the fill port's gated leaves clustered again (clock_leaf_recluster.tcl; 229 hold buffers),-71.9,-3656.4,-13.2,,,
top_route_26,global routing probe of top_cts_24 before repair (662 hold endpoints under 6 ps; 407 negative),-238.7,,-38.8,0,,
top_route_27,5_1_grt setup and hold stages of top_cts_24 (setup stage -161.7 ps; 82 hold buffers taken out and 1776 put in),-240.1,-9179.2,-43.4,18,,
top_cts_25,tree stage with the port-enabled clock gates moved to their leaves (clock_gate_leaves.tcl; 245 hold buffers),-34.0,-2257.2,-19.2,,,
top_route_28,global routing probe of top_cts_25 before repair (626 hold endpoints under 6 ps; 374 negative; worst setup at the t gate's leaf enables),-205.1,,-46.4,18,,
top_route_29,5_1_grt setup stage of top_cts_25 (variant d16c; setup repair 732 s; worst at a dO SRAM address; leaf enables -57.6 ps at worst),-159.4,-3319.2,-77.4,,,
top_route_29,5_1_grt hold stage of top_cts_25 (78 hold buffers taken out; 1347 put in at 799 endpoints; routed again from the start; no repair after it),-171.4,-6206.4,-42.4,0,,
top_place_23,floorplan and placement on the 33.75 um band (die 511.92 x 403.65 um),31.2,0.0,,,,
top_cts_26,tree stage of top_place_23 with the SRAM clocks over unbuffered wire (894 hold buffers),-78.2,-3279.5,-58.5,,,
top_cts_27,tree stage of top_place_23 with the SRAM clocks over repeater chains (clock_sram_chain.tcl; 113 hold buffers),-40.9,-2593.8,3.3,,,
top_route_30,5_1_grt setup stage of top_cts_26: first global route before repair (ended by hand during setup repair),-306.4,-102979.4,-130.8,23,,
top_route_31,5_1_grt setup stage of top_cts_27 (variant sc; first global route with no overflow),-39.0,-111.3,-109.2,0,,
top_route_31,5_1_grt hold stage of top_cts_27 (2 hold buffers taken out; 2086 put in at 939 endpoints; routed again from the start; repair after it),-95.7,-5028.6,-62.3,0,,
top_route_33,5_2_route: detailed routing of top_route_31 on 11 threads ended by hand at the start of its third iteration (48361 then 27416 violations),,,,,27416,
top_place_24,placement with the band spread at 35% and the east column at 50% across the box too (variant dn),9.8,0.0,,,,
top_cts_28,tree stage of top_place_24 (123 hold buffers; 1 endpoint left),-29.6,-1705.6,-12.2,,,
top_route_32,5_1_grt setup stage of top_cts_28 (first global route with no overflow),-102.0,-5596.7,-26.1,0,,
top_route_32,5_1_grt hold stage of top_cts_28 (79 hold buffers taken out; 1031 put in at 543 endpoints; routed again from the start; repair after it),-171.4,-14860.2,-88.4,0,,
top_route_32,5_2_route: detailed routing on 14 threads ended by hand after its eighth iteration (22257 5371 4193 684 450 397 385 375 violations; the rest on the clock trunk rule and the supply straps over the tiles),,,,,375,
tile_route_4,6_final: rebuild from commit 69210a2 in an empty build folder (tile sources unchanged by the third freeze; 0 violations after eight iterations; flow report),6.2,0.0,3.0,0,0,
tile_signoff_5,6_final of tile_route_4; whole sign-off SIGNOFF PASS with the shift SDC that times every register,6.2,0,3.0,,0,
top_place_25,placement of the third freeze (commit 181987e),4.2,0.0,,,,
top_cts_29,tree stage of top_place_25 (1139 hold buffers at 2217 endpoints; most on scan links),-5.6,-47.1,-1.2,,,
top_route_34,5_1_grt setup stage of top_cts_29 (no overflow),-113.6,-5410.7,-26.2,0,,
top_route_34,5_1_grt hold stage of top_cts_29 (3 hold buffers taken out; 2552 put in at 743 endpoints; routed again from the start; repair after it),-136.9,-16522.7,-32.3,0,,
top_route_34,5_2_route: detailed routing on 12 threads (20917 4912 3766 174 38 ... 3 then 0 violations; 1 h 1 min),,,,,0,
top_route_34,6_final: final stage's Vt swaps (1922 for setup and 265 for hold; flow report -138.1 and -64.1 before),-96.5,,-44.0,,0,
top_signoff_3,whole sign-off of top_route_34: SIGNOFF FAIL (21 passed; lvs and exceptions and record failed; routing ir drc slack clocks electrical open; static drop 5.89% VDD 21.83% VSS),-112.5,,-34.4,,3,
top_route_35,5_2_route and 6_final again with the trunk rule at the default width on M6 and M7 (20872 4895 3693 195 29 13 9 9 0 violations; 48 min 55 s on 14 threads; 1912 and 254 Vt swaps),-96.5,,-45.1,,0,
top_signoff_4,whole sign-off of top_route_35 with --record: SIGNOFF FAIL (22 passed; routing and drc clean but for their stale pending rows; ir slack clocks electrical exceptions open),-113.5,,-34.5,,0,
top_place_26,placement with the row-channel supply pairs of commit 26bfd60,4.2,0.0,,,,
top_cts_30,tree stage with the first port-register balance (a late leaf given a buffer of its own from the level above) and lockup latch buffers; port registers -20.0..+25.6 ps at SS on placement parasitics,-11.8,-199.7,-2.3,,,
top_cts_31,tree stage as top_cts_30 with far registers moved only over 30 ps; its global-routing stage was ended by hand after the balance took the port registers from -11.4..+41.5 ps to -22.1..+54.4 ps at SS,-12.4,-208.6,-2.3,,,
top_cts_32,tree stage with late subtrees lifted one level; its global-routing stage stopped with ODB-0370 on a held gate (t gate tree 70 to 93 ps late on the route),-12.1,-195.7,-3.5,,,
top_cts_33,tree stage of commit 81fa67e (late subtrees climb by their lateness; 335 hold buffers); port registers -19.3..+33.8 ps at SS,-14.0,-204.4,-2.6,,,
top_signoff_exceptions_1,signoff 1.6d --only exceptions on top_route_35: the two set_max_delay -through scan_en lines of the shift SDC reported as matching no path again (tool row kept),,,,,,
top_route_36,5_1_grt setup stage of top_cts_33 (no overflow; balance kept the port registers within -16.8..+38.0 ps at SS; 20% slew margin: 343 buffers on 193 nets),-64.4,-1212.2,-40.3,0,,
top_route_36,5_1_grt hold stage (balance left the t gate tree about 50 ps late at SS: port registers -21.0..+59.0 ps; 1704 hold buffers; routed again from the start),-72.4,-699.3,-26.3,0,,
top_route_36,5_2_route: detailed routing on 14 threads (22110 5101 3798 275 52 15 13 10 10 2 2 0 violations; 54 min 24 s),,,,,0,
