name,figure,value
wisun_bb,bench_alloc_commit_cycles,1
wisun_bb,bench_hop_sweep_cycles,511
wisun_bb,bench_tx_latency_cycles,22
wisun_bb,cell_area_um2,1.24108e+06
wisun_bb,core_area_um2,4.96938e+06
wisun_bb,die_area_um2,5.07312e+06
wisun_bb,excepted_endpoints,356
wisun_bb,exceptions,19
wisun_bb,hold_slack_ns,0.072857
wisun_bb,max_delays_ns,48.333
wisun_bb,period_ns,8.333
wisun_bb,power_mw,44.234
wisun_bb,setup_slack_ns,0.808071
wisun_bb,synth_cells,61456
wisun_bb,timed_endpoints,46975
wisun_bb,wire_length_um,4.24926e+06
wisun_bb_eco_a,bench_alloc_commit_cycles,1
wisun_bb_eco_a,bench_hop_sweep_cycles,511
wisun_bb_eco_a,bench_tx_latency_cycles,22
wisun_bb_eco_a,cell_area_um2,1.24175e+06
wisun_bb_eco_a,core_area_um2,4.96938e+06
wisun_bb_eco_a,die_area_um2,5.07312e+06
wisun_bb_eco_a,excepted_endpoints,356
wisun_bb_eco_a,exceptions,19
wisun_bb_eco_a,hold_slack_ns,0.072984
wisun_bb_eco_a,max_delays_ns,48.333
wisun_bb_eco_a,period_ns,8.333
wisun_bb_eco_a,power_mw,44.2688
wisun_bb_eco_a,setup_slack_ns,0.808072
wisun_bb_eco_a,synth_cells,61563
wisun_bb_eco_a,timed_endpoints,46995
wisun_bb_eco_a,wire_length_um,4.26379e+06
wisun_bb_eco_b,bench_alloc_commit_cycles,1
wisun_bb_eco_b,bench_hop_sweep_cycles,511
wisun_bb_eco_b,bench_tx_latency_cycles,22
wisun_bb_eco_b,cell_area_um2,1.24175e+06
wisun_bb_eco_b,core_area_um2,4.96938e+06
wisun_bb_eco_b,die_area_um2,5.07312e+06
wisun_bb_eco_b,excepted_endpoints,356
wisun_bb_eco_b,exceptions,19
wisun_bb_eco_b,hold_slack_ns,0.073056
wisun_bb_eco_b,max_delays_ns,48.333
wisun_bb_eco_b,period_ns,8.333
wisun_bb_eco_b,power_mw,44.2726
wisun_bb_eco_b,setup_slack_ns,0.808072
wisun_bb_eco_b,synth_cells,61695
wisun_bb_eco_b,timed_endpoints,46999
wisun_bb_eco_b,wire_length_um,4.27592e+06
