# Global route of the repaired design, from the start
source [file join [file dirname [info script]] session.tcl]
open_top_stage 6_2_grt_repair

set_global_routing_layer_adjustment $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) $::env(TOP_LAYER_ADJUSTMENT)
tee -file $reports_dir/6_global_route_congestion_final.rpt {
  global_route -use_cugr -verbose -congestion_report_file $reports_dir/6_global_route_overflow_final.rpt
}

# ASAP7 has no antenna rules, so this only confirms there is nothing to repair
check_antennas -report_file $reports_dir/6_global_route_antenna.rpt

estimate_parasitics -global_routing
top_summary $reports_dir/6_global_route_summary.txt "global route parasitics"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_global_route_electrical.txt
report_design_area
write_db $::env(TOP_BUILD)/6_global_route.odb
