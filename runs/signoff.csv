name,figure,value
dpe_tile,cell_area_um2,4169.97
dpe_tile,core_area_um2,6292.61
dpe_tile,die_area_um2,6639.97
dpe_tile,excepted_endpoints,0
dpe_tile,exceptions,2
dpe_tile,hold_slack_ns,0.006496
dpe_tile,period_ns,1
dpe_tile,power_mw,3.84601
dpe_tile,setup_slack_ns,0.00632
dpe_tile,synth_cells,28341
dpe_tile,timed_endpoints,11584
dpe_tile,wire_length_um,124056
