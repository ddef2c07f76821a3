name,figure,value
sstb_a0,bench_beats_per_kcycle,997
sstb_a0,bench_cycles,8864
sstb_a0,bench_keys_per_kcycle,1995
sstb_a0,cell_area_um2,26489.5
sstb_a0,core_area_um2,95093.3
sstb_a0,die_area_um2,95093.3
sstb_a0,excepted_endpoints,6394
sstb_a0,exceptions,12
sstb_a0,hold_slack_ns,0.008286
sstb_a0,max_delays_ns,16.352
sstb_a0,period_ns,0.676
sstb_a0,power_mw,224.218
sstb_a0,setup_slack_ns,0.004978
sstb_a0,synth_cells,129895
sstb_a0,timed_endpoints,137208
sstb_a0,wire_length_um,1.90752e+06
sstb_b0,bench_beats_per_kcycle,997
sstb_b0,bench_cycles,8864
sstb_b0,bench_keys_per_kcycle,1995
sstb_b0,cell_area_um2,25994.6
sstb_b0,core_area_um2,89344.4
sstb_b0,die_area_um2,89344.4
sstb_b0,excepted_endpoints,6394
sstb_b0,exceptions,12
sstb_b0,hold_slack_ns,0.007803
sstb_b0,max_delays_ns,16.352
sstb_b0,period_ns,0.676
sstb_b0,power_mw,217.243
sstb_b0,setup_slack_ns,0.004738
sstb_b0,synth_cells,129895
sstb_b0,timed_endpoints,137208
sstb_b0,wire_length_um,1.8269e+06
