# Placed timing at one corner, and at SS the checks and congestion

source [file join [file dirname [info script]] .. common openroad.tcl]
set corner $::env(REPORT_CORNER)
load_stage 3_place $corner
set_layer_settings
read_constraints func
estimate_parasitics -placement

set prefix $reports_dir/3_place_$corner
if {$corner eq "FF"} {
    set side min
} else {
    set side max
}

# Worst paths
report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > ${prefix}_paths.rpt
report_checks -path_delay $side -group_path_count 1000 -format end -digits 1 \
    > ${prefix}_endpoints.rpt

# Summary
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
set summary [open ${prefix}_summary.txt w]
puts $summary "corner $corner, mode func, ideal clocks, placement parasitics"
puts $summary "worst slack $side: [format %.1f $worst] ps"
puts $summary "total negative slack $side: [format %.1f $total] ps"
puts $summary "violating endpoints $side: [sta::endpoint_violation_count $side]"
close $summary
puts [read_file ${prefix}_summary.txt]

if {$corner eq "SS"} {
    # Unconstrained endpoints and electrical limits
    check_setup -verbose > $reports_dir/3_place_check_setup.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $reports_dir/3_place_electrical.rpt

    # Utilisation
    tee -quiet -file $reports_dir/3_place_area.rpt {report_design_area}
    report_cell_usage -verbose -file $reports_dir/3_place_cells.rpt

    # Congestion estimate from a global route
    set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
    tee -file $reports_dir/3_place_congestion.rpt {
        global_route -allow_congestion -verbose \
            -congestion_report_file $reports_dir/3_place_overflow.rpt
    }
}
