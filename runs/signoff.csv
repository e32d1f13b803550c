name,figure,value
clutha_htc,bench_frame_cycles,1551
clutha_htc,bench_hit_cycles,2
clutha_htc,cell_area_um2,569823
clutha_htc,core_area_um2,1.84084e+06
clutha_htc,die_area_um2,1.87257e+06
clutha_htc,excepted_endpoints,524
clutha_htc,exceptions,11
clutha_htc,hold_slack_ns,0.089349
clutha_htc,max_delays_ns,8
clutha_htc,period_ns,8.316
clutha_htc,power_mw,63.7984
clutha_htc,setup_slack_ns,0.981551
clutha_htc,synth_cells,26867
clutha_htc,timed_endpoints,21548
clutha_htc,wire_length_um,1.83723e+06
