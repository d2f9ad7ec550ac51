# Global route, antennas and repair on routed parasitics

source [file join [file dirname [info script]] .. common openroad.tcl]
load_stage 4_cts {SS FF}
set_layer_settings
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells

# Route on M2 to M5 with the platform's track reserve
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $::env(LAYER_ADJUSTMENT)
tee -file $reports_dir/5_global_route_congestion.rpt {
    global_route -congestion_iterations 50 -verbose \
        -congestion_report_file $reports_dir/5_global_route_overflow.rpt
}

# Repair on global route parasitics
# The new buffers and sizes are rerouted incrementally.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
repair_timing -setup -verbose
# scan_en free for hold repair, so that its shift-mode paths into the SE
# pins are repaired too (as at the tree)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_legal_placement $reports_dir/5_global_route_placement.rpt
global_route -end_incremental -congestion_report_file $reports_dir/5_global_route_overflow_final.rpt
global_connect
check_supply_pins

# Antennas
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so
# check_antennas can only confirm that there is nothing for repair_antennas.
check_antennas -report_file $reports_dir/5_global_route_antenna.rpt

estimate_parasitics -global_routing
set summary [open $reports_dir/5_global_route_summary.txt w]
foreach side {max min} {
    puts $summary [format "worst slack $side: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    puts $summary [format "total negative slack $side: %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    puts $summary "violating endpoints $side: [sta::endpoint_violation_count $side]"
}
close $summary
puts [read_file $reports_dir/5_global_route_summary.txt]
report_design_area

save_stage 5_global_route
