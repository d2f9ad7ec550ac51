name,figure,value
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
