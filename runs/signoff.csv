name,figure,value
tsc_tile,bench_latency_cycles,16
tsc_tile,bench_skew_update_cycles,256
tsc_tile,bench_vectors_per_cycle,1
tsc_tile,cell_area_um2,2248.67
tsc_tile,core_area_um2,3714.05
tsc_tile,die_area_um2,3859.38
tsc_tile,excepted_endpoints,0
tsc_tile,exceptions,2
tsc_tile,hold_slack_ns,0.006406
tsc_tile,period_ns,0.7407
tsc_tile,power_mw,13.0145
tsc_tile,setup_slack_ns,0.05637
tsc_tile,synth_cells,12641
tsc_tile,timed_endpoints,8708
tsc_tile,wire_length_um,53683.8
tsc_top,bench_latency_cycles,16
tsc_top,bench_skew_update_cycles,256
tsc_top,bench_vectors_per_cycle,1
tsc_top,cell_area_um2,4309.16
tsc_top,core_area_um2,83992.6
tsc_top,die_area_um2,83992.6
tsc_top,die_aspect,2
tsc_top,excepted_endpoints,1470
tsc_top,exceptions,18
tsc_top,hold_slack_ns,0.007094
tsc_top,max_delays_ns,12.2221
tsc_top,period_ns,0.7407
tsc_top,power_mw,312.741
tsc_top,setup_slack_ns,0.0378
tsc_top,synth_cells,16605
tsc_top,timed_endpoints,29316
tsc_top,wire_length_um,712404
tsc_top_eco1,bench_latency_cycles,16
tsc_top_eco1,bench_skew_update_cycles,256
tsc_top_eco1,bench_vectors_per_cycle,1
tsc_top_eco1,cell_area_um2,4406.72
tsc_top_eco1,core_area_um2,83992.6
tsc_top_eco1,die_area_um2,83992.6
tsc_top_eco1,die_aspect,2
tsc_top_eco1,excepted_endpoints,1470
tsc_top_eco1,exceptions,18
tsc_top_eco1,hold_slack_ns,0.007143
tsc_top_eco1,max_delays_ns,12.2221
tsc_top_eco1,period_ns,0.7407
tsc_top_eco1,power_mw,314.015
tsc_top_eco1,setup_slack_ns,0.039835
tsc_top_eco1,synth_cells,16605
tsc_top_eco1,timed_endpoints,29316
tsc_top_eco1,wire_length_um,735505
