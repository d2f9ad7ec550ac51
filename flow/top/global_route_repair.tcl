# Global route and repair on its parasitics
source [file join [file dirname [info script]] session.tcl]
open_top_stage 5_cts

# CUGR in place of FastRoute
# FastRoute met about 1,100 overflowing edges on M6 over the north tile row,
# where M6 is the only horizontal layer above the tiles, and stopped after 15
# of its extra iterations with GRT-0228 (an edge usage of 65535). CUGR's maze
# stage ends with a few hundred, which the detailed router takes. CUGR has no
# incremental mode, so the repaired design is routed again from the start, in
# a session of its own: a second CUGR run in this one counted the first run's
# wires again (51,102 overflowing edges) and left nets without guides.
set_global_routing_layer_adjustment $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) $::env(TOP_LAYER_ADJUSTMENT)
tee -file $reports_dir/6_global_route_congestion.rpt {
  global_route -use_cugr -verbose -congestion_report_file $reports_dir/6_global_route_overflow.rpt
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -verbose
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 20 -verbose
detailed_placement
check_legal_placement $reports_dir/6_global_route_placement.rpt
global_connect
check_supply_pins

write_db $::env(TOP_BUILD)/6_1_grt_repair.odb
