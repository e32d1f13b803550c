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
clutha_htc_b,bench_frame_cycles,1551
clutha_htc_b,bench_hit_cycles,2
clutha_htc_b,cell_area_um2,569823
clutha_htc_b,core_area_um2,1.84084e+06
clutha_htc_b,die_area_um2,1.87257e+06
clutha_htc_b,excepted_endpoints,524
clutha_htc_b,exceptions,11
clutha_htc_b,hold_slack_ns,0.08923
clutha_htc_b,max_delays_ns,8
clutha_htc_b,period_ns,8.316
clutha_htc_b,power_mw,63.8195
clutha_htc_b,setup_slack_ns,0.982884
clutha_htc_b,synth_cells,26819
clutha_htc_b,timed_endpoints,21556
clutha_htc_b,wire_length_um,1.85517e+06
clutha_htc_c,bench_frame_cycles,1551
clutha_htc_c,bench_hit_cycles,2
clutha_htc_c,cell_area_um2,561967
clutha_htc_c,core_area_um2,1.64233e+06
clutha_htc_c,die_area_um2,1.67107e+06
clutha_htc_c,excepted_endpoints,524
clutha_htc_c,exceptions,11
clutha_htc_c,hold_slack_ns,0.072434
clutha_htc_c,max_delays_ns,8
clutha_htc_c,period_ns,8.316
clutha_htc_c,power_mw,63.1323
clutha_htc_c,setup_slack_ns,0.692478
clutha_htc_c,synth_cells,26867
clutha_htc_c,timed_endpoints,21548
clutha_htc_c,wire_length_um,1.6601e+06
clutha_htc_d,bench_frame_cycles,1551
clutha_htc_d,bench_hit_cycles,2
clutha_htc_d,cell_area_um2,561967
clutha_htc_d,core_area_um2,1.64233e+06
clutha_htc_d,die_area_um2,1.67107e+06
clutha_htc_d,excepted_endpoints,524
clutha_htc_d,exceptions,11
clutha_htc_d,hold_slack_ns,0.072885
clutha_htc_d,max_delays_ns,8
clutha_htc_d,period_ns,8.316
clutha_htc_d,power_mw,63.1688
clutha_htc_d,setup_slack_ns,0.692806
clutha_htc_d,synth_cells,26819
clutha_htc_d,timed_endpoints,21556
clutha_htc_d,wire_length_um,1.68389e+06
clutha_htc_e,bench_frame_cycles,1551
clutha_htc_e,bench_hit_cycles,2
clutha_htc_e,cell_area_um2,643161
clutha_htc_e,core_area_um2,1.84084e+06
clutha_htc_e,die_area_um2,1.87257e+06
clutha_htc_e,excepted_endpoints,524
clutha_htc_e,exceptions,11
clutha_htc_e,hold_slack_ns,0.048355
clutha_htc_e,max_delays_ns,8
clutha_htc_e,period_ns,8.316
clutha_htc_e,power_mw,65.1446
clutha_htc_e,setup_slack_ns,0.808845
clutha_htc_e,synth_cells,31274
clutha_htc_e,timed_endpoints,24282
clutha_htc_e,wire_length_um,1.99703e+06
