name,figure,value
attn_bank,bench_bist_cycles,5185
attn_bank,bench_head_tile_cycles,4352
attn_bank,bench_lanes,4
attn_bank,bench_merge_beat_gap_cycles,1
attn_bank,bench_merge_first_beat_cycles,19
attn_bank,bench_merge_head_gap_cycles,4
attn_bank,cell_area_um2,5603.85
attn_bank,core_area_um2,30587
attn_bank,die_area_um2,31370.4
attn_bank,excepted_endpoints,5624
attn_bank,exceptions,4
attn_bank,hold_slack_ns,0.011282
attn_bank,multicycles,5
attn_bank,period_ns,1.111
attn_bank,power_mw,82.6485
attn_bank,setup_slack_ns,0.014906
attn_bank,synth_cells,33918
attn_bank,timed_endpoints,35604
attn_bank,wire_length_um,511312
bukhara_attn,bench_bist_cycles,5185
bukhara_attn,bench_head_tile_cycles,4352
bukhara_attn,bench_lanes,4
bukhara_attn,bench_merge_beat_gap_cycles,1
bukhara_attn,bench_merge_first_beat_cycles,19
bukhara_attn,bench_merge_head_gap_cycles,4
bukhara_attn,cell_area_um2,6632.5
bukhara_attn,core_area_um2,149050
bukhara_attn,die_area_um2,152547
bukhara_attn,excepted_endpoints,2798
bukhara_attn,exceptions,12
bukhara_attn,hold_slack_ns,0.006123
bukhara_attn,lane_cycles_per_head_tile,17408
bukhara_attn,max_delays_ns,1.111
bukhara_attn,multicycles,5
bukhara_attn,period_ns,1.111
bukhara_attn,power_mw,353.704
bukhara_attn,setup_slack_ns,0.001148
bukhara_attn,synth_cells,42566
bukhara_attn,timed_endpoints,40887
bukhara_attn,wire_length_um,549814
