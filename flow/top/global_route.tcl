# Global route and repair on routed parasitics
source [file join [file dirname [info script]] session.tcl]
open_top_stage 5_cts

# Signals on M2 to M7 with the track reserve; over the tiles only M6 and M7 are free
set_global_routing_layer_adjustment $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) $::env(TOP_LAYER_ADJUSTMENT)
tee -file $reports_dir/6_global_route_congestion.rpt {
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports_dir/6_global_route_overflow.rpt
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -verbose
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -verbose
detailed_placement
check_legal_placement $reports_dir/6_global_route_placement.rpt
global_route -end_incremental -congestion_report_file $reports_dir/6_global_route_overflow_final.rpt
global_connect
check_supply_pins

# ASAP7 has no antenna rules, so this only confirms there is nothing to repair
check_antennas -report_file $reports_dir/6_global_route_antenna.rpt

estimate_parasitics -global_routing
top_summary $reports_dir/6_global_route_summary.txt "global route parasitics"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_global_route_electrical.txt
report_design_area
write_db $::env(TOP_BUILD)/6_global_route.odb
