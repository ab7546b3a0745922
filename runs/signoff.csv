name,figure,value
bse_panel,bench_cycles,211577
bse_panel,bench_estimate_gap_cycles,0
bse_panel,bench_full_end_ns,99149
bse_panel,bench_full_start_ns,72497
bse_panel,bench_idle_end_ns,170486
bse_panel,bench_idle_start_ns,143833
bse_panel,bench_ingress_cycles,26208
bse_panel,bench_select_latency_cycles,122
bse_panel,cell_area_um2,8157.1
bse_panel,core_area_um2,18643.7
bse_panel,die_area_um2,19245.6
bse_panel,excepted_endpoints,0
bse_panel,exceptions,3
bse_panel,hold_slack_ns,0.007797
bse_panel,period_ns,1.017
bse_panel,power_mw,38.9111
bse_panel,setup_slack_ns,0.01725
bse_panel,synth_cells,40024
bse_panel,timed_endpoints,56102
bse_panel,wire_length_um,264774
bse_panel_b0,bench_cycles,211577
bse_panel_b0,bench_estimate_gap_cycles,0
bse_panel_b0,bench_full_end_ns,99149
bse_panel_b0,bench_full_start_ns,72497
bse_panel_b0,bench_idle_end_ns,170486
bse_panel_b0,bench_idle_start_ns,143833
bse_panel_b0,bench_ingress_cycles,26208
bse_panel_b0,bench_select_latency_cycles,122
bse_panel_b0,cell_area_um2,8184.02
bse_panel_b0,core_area_um2,18643.7
bse_panel_b0,die_area_um2,19245.6
bse_panel_b0,excepted_endpoints,0
bse_panel_b0,exceptions,3
bse_panel_b0,hold_slack_ns,0.001861
bse_panel_b0,period_ns,1.017
bse_panel_b0,power_mw,38.9343
bse_panel_b0,setup_slack_ns,0.007431
bse_panel_b0,synth_cells,40024
bse_panel_b0,timed_endpoints,56102
bse_panel_b0,wire_length_um,266750
bse_top,bench_cycles,211577
bse_top,bench_estimate_gap_cycles,0
bse_top,bench_full_end_ns,99149
bse_top,bench_full_start_ns,72497
bse_top,bench_idle_end_ns,170486
bse_top,bench_idle_start_ns,143833
bse_top,bench_ingress_cycles,26208
bse_top,bench_select_latency_cycles,122
bse_top,cell_area_um2,4619.78
bse_top,core_area_um2,151077
bse_top,die_area_um2,153054
bse_top,excepted_endpoints,952
bse_top,exceptions,14
bse_top,hold_slack_ns,0.009559
bse_top,max_delays_ns,1
bse_top,period_ns,1.017
bse_top,power_mw,164.649
bse_top,setup_slack_ns,0.014186
bse_top,synth_cells,20138
bse_top,timed_endpoints,33054
bse_top,wire_length_um,308696
bse_top_b0,bench_cycles,211577
bse_top_b0,bench_estimate_gap_cycles,0
bse_top_b0,bench_full_end_ns,99149
bse_top_b0,bench_full_start_ns,72497
bse_top_b0,bench_idle_end_ns,170486
bse_top_b0,bench_idle_start_ns,143833
bse_top_b0,bench_ingress_cycles,26208
bse_top_b0,bench_select_latency_cycles,122
bse_top_b0,cell_area_um2,4647.93
bse_top_b0,core_area_um2,151077
bse_top_b0,die_area_um2,153054
bse_top_b0,excepted_endpoints,952
bse_top_b0,exceptions,14
bse_top_b0,hold_slack_ns,0.002078
bse_top_b0,max_delays_ns,1
bse_top_b0,period_ns,1.017
bse_top_b0,power_mw,164.741
bse_top_b0,setup_slack_ns,0.022997
bse_top_b0,synth_cells,20138
bse_top_b0,timed_endpoints,33054
bse_top_b0,wire_length_um,310406
