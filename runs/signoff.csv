name,figure,value
wisun_bb,bench_alloc_commit_cycles,1
wisun_bb,bench_hop_sweep_cycles,511
wisun_bb,bench_tx_latency_cycles,22
wisun_bb,cell_area_um2,1.21686e+06
wisun_bb,core_area_um2,4.96938e+06
wisun_bb,die_area_um2,5.07312e+06
wisun_bb,excepted_endpoints,356
wisun_bb,exceptions,19
wisun_bb,hold_slack_ns,0.037996
wisun_bb,max_delays_ns,48.333
wisun_bb,period_ns,8.333
wisun_bb,power_mw,42.4448
wisun_bb,setup_slack_ns,0.875587
wisun_bb,synth_cells,61364
wisun_bb,timed_endpoints,46727
wisun_bb,wire_length_um,4.24484e+06
