name,figure,value
dpe,bench_act_rate_pct,100
dpe,bench_idle_end_ns,3029
dpe,bench_idle_start_ns,1029
dpe,bench_stall_latency_cycles,4
dpe,bench_stall_to_delivery_edges,6
dpe,bench_sustained_end_ns,981.5
dpe,bench_sustained_start_ns,278.5
dpe,bench_weight_limited_blocks_per_32,4
dpe,cell_area_um2,3450.55
dpe,core_area_um2,147508
dpe,die_area_um2,148339
dpe,excepted_endpoints,349
dpe,exceptions,13
dpe,hold_slack_ns,0.001624
dpe,max_delays_ns,1
dpe,period_ns,1
dpe,power_mw,255.411
dpe,setup_slack_ns,0.009042
dpe,synth_cells,11130
dpe,timed_endpoints,38143
dpe,wire_length_um,650222
dpe_tile,bench_sustained_end_ns,810.5
dpe_tile,bench_sustained_start_ns,107.5
dpe_tile,cell_area_um2,4171.24
dpe_tile,core_area_um2,6292.61
dpe_tile,die_area_um2,6639.97
dpe_tile,excepted_endpoints,0
dpe_tile,exceptions,1
dpe_tile,hold_slack_ns,0.00738
dpe_tile,period_ns,1
dpe_tile,power_mw,14.7042
dpe_tile,setup_slack_ns,0.005458
dpe_tile,synth_cells,28341
dpe_tile,timed_endpoints,14428
dpe_tile,wire_length_um,123997
