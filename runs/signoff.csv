name,figure,value
molalla_pru,bench_busy_end_ns,14587.5
molalla_pru,bench_busy_start_ns,12438.5
molalla_pru,bench_cycles,17128
molalla_pru,bench_idle_end_ns,16948.5
molalla_pru,bench_idle_start_ns,14948.5
molalla_pru,bench_latency_cycles,11.5
molalla_pru,bench_report_latency_cycles,11
molalla_pru,bench_samples_per_cycle,2
molalla_pru,bench_taps_latency_cycles,9
molalla_pru,cell_area_um2,9854.67
molalla_pru,core_area_um2,23410.1
molalla_pru,die_area_um2,24300.3
molalla_pru,excepted_endpoints,642
molalla_pru,exceptions,28
molalla_pru,hold_slack_ns,0.011383
molalla_pru,max_delays_ns,1.5
molalla_pru,period_ns,1
molalla_pru,power_mw,79.0184
molalla_pru,setup_slack_ns,0.014764
molalla_pru,synth_cells,72765
molalla_pru,timed_endpoints,26183
molalla_pru,wire_length_um,516020
molalla_pru_revb,bench_busy_end_ns,14587.5
molalla_pru_revb,bench_busy_start_ns,12438.5
molalla_pru_revb,bench_cycles,17128
molalla_pru_revb,bench_idle_end_ns,16948.5
molalla_pru_revb,bench_idle_start_ns,14948.5
molalla_pru_revb,bench_latency_cycles,11.5
molalla_pru_revb,bench_report_latency_cycles,11
molalla_pru_revb,bench_samples_per_cycle,2
molalla_pru_revb,bench_taps_latency_cycles,9
molalla_pru_revb,cell_area_um2,9854.67
molalla_pru_revb,changed_cells_pct,0
molalla_pru_revb,core_area_um2,23410.1
molalla_pru_revb,die_area_um2,24300.3
molalla_pru_revb,excepted_endpoints,642
molalla_pru_revb,exceptions,28
molalla_pru_revb,hold_slack_ns,0.011399
molalla_pru_revb,max_delays_ns,1.5
molalla_pru_revb,period_ns,1
molalla_pru_revb,power_mw,79.0172
molalla_pru_revb,setup_slack_ns,0.010399
molalla_pru_revb,synth_cells,74743
molalla_pru_revb,timed_endpoints,26183
molalla_pru_revb,wire_length_um,516435
molalla_pru_revc,bench_busy_end_ns,14587.5
molalla_pru_revc,bench_busy_start_ns,12438.5
molalla_pru_revc,bench_cycles,17128
molalla_pru_revc,bench_idle_end_ns,16948.5
molalla_pru_revc,bench_idle_start_ns,14948.5
molalla_pru_revc,bench_latency_cycles,11.5
molalla_pru_revc,bench_report_latency_cycles,11
molalla_pru_revc,bench_samples_per_cycle,2
molalla_pru_revc,bench_taps_latency_cycles,9
molalla_pru_revc,cell_area_um2,9940.51
molalla_pru_revc,changed_cells_pct,1.05562
molalla_pru_revc,core_area_um2,23410.1
molalla_pru_revc,die_area_um2,24300.3
molalla_pru_revc,excepted_endpoints,644
molalla_pru_revc,exceptions,28
molalla_pru_revc,hold_slack_ns,0.011078
molalla_pru_revc,max_delays_ns,1.5
molalla_pru_revc,period_ns,1
molalla_pru_revc,power_mw,79.2239
molalla_pru_revc,setup_slack_ns,0.006478
molalla_pru_revc,synth_cells,73414
molalla_pru_revc,timed_endpoints,26288
molalla_pru_revc,wire_length_um,527152
molalla_pru_revd,bench_busy_end_ns,14587.5
molalla_pru_revd,bench_busy_start_ns,12438.5
molalla_pru_revd,bench_cycles,17128
molalla_pru_revd,bench_idle_end_ns,16948.5
molalla_pru_revd,bench_idle_start_ns,14948.5
molalla_pru_revd,bench_latency_cycles,11.5
molalla_pru_revd,bench_report_latency_cycles,11
molalla_pru_revd,bench_samples_per_cycle,2
molalla_pru_revd,bench_taps_latency_cycles,9
molalla_pru_revd,cell_area_um2,9940.53
molalla_pru_revd,changed_cells_pct,1.06632
molalla_pru_revd,core_area_um2,23410.1
molalla_pru_revd,die_area_um2,24300.3
molalla_pru_revd,excepted_endpoints,644
molalla_pru_revd,exceptions,28
molalla_pru_revd,hold_slack_ns,0.010226
molalla_pru_revd,max_delays_ns,1.5
molalla_pru_revd,period_ns,1
molalla_pru_revd,power_mw,79.2242
molalla_pru_revd,setup_slack_ns,0.008186
molalla_pru_revd,synth_cells,73414
molalla_pru_revd,timed_endpoints,26288
molalla_pru_revd,wire_length_um,527603
