name,figure,value
abt_tile,bench_score_tile_cycles,512
abt_tile,cell_area_um2,7297.28
abt_tile,core_area_um2,11567.9
abt_tile,die_area_um2,11787.6
abt_tile,excepted_endpoints,0
abt_tile,exceptions,2
abt_tile,hold_slack_ns,0.001706
abt_tile,period_ns,0.8333
abt_tile,power_mw,23.6882
abt_tile,setup_slack_ns,0.001991
abt_tile,synth_cells,54286
abt_tile,timed_endpoints,19396
abt_tile,wire_length_um,236293
