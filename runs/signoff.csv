name,figure,value
dwh_tile,bench_compute_end_ns,6057.1
dwh_tile,bench_compute_start_ns,1338.1
dwh_tile,bench_cycles,6364
dwh_tile,bench_sustained_pct,99.56
dwh_tile,cell_area_um2,3100.38
dwh_tile,core_area_um2,4429.55
dwh_tile,die_area_um2,4592.77
dwh_tile,excepted_endpoints,0
dwh_tile,exceptions,1
dwh_tile,hold_slack_ns,0.00899
dwh_tile,period_ns,0.7407
dwh_tile,power_mw,6.89027
dwh_tile,setup_slack_ns,0.018017
dwh_tile,synth_cells,15571
dwh_tile,timed_endpoints,16458
dwh_tile,wire_length_um,88159.8
dwh_top,bench_compute_end_ns,6215.9
dwh_top,bench_compute_start_ns,1483.2
dwh_top,bench_cycles,6377
dwh_top,bench_idle_end_ns,3280.9
dwh_top,bench_idle_start_ns,280.9
dwh_top,bench_sustained_pct,96.35
dwh_top,cell_area_um2,17075.1
dwh_top,core_area_um2,257519
dwh_top,die_area_um2,305697
dwh_top,excepted_endpoints,790
dwh_top,exceptions,8
dwh_top,hold_slack_ns,0.005072
dwh_top,max_delays_ns,25.2314
dwh_top,period_ns,0.7407
dwh_top,power_mw,259.023
dwh_top,setup_slack_ns,0.012762
dwh_top,synth_cells,72174
dwh_top,timed_endpoints,102118
dwh_top,wire_length_um,3.15391e+06
