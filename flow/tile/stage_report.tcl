# Timing, clock tree and area of a stage at one corner

source [file join [file dirname [info script]] .. common openroad.tcl]
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
load_stage $stage $corner
set_layer_settings
set ::clock_tree_built 1
read_constraints func

# Parasitics after the constraints, so that the port loads are timed with them
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
    set parasitics "extracted parasitics"
} else {
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}

set prefix $reports_dir/${stage}_$corner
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

# Clock arrival at every register, clock gates aside
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set summary [open ${prefix}_summary.txt w]
puts $summary "corner $corner, mode func, propagated clocks, $parasitics"
puts $summary [format "worst slack $side: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
puts $summary [format "total negative slack $side: %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
puts $summary "violating endpoints $side: [sta::endpoint_violation_count $side]"
puts $summary [format "clock arrival at registers (late): %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $earliest $latest $mean [expr {$latest - $earliest}]]
close $summary
puts [read_file ${prefix}_summary.txt]

if {$corner eq "SS"} {
    check_setup -verbose > $reports_dir/${stage}_check_setup.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $reports_dir/${stage}_electrical.rpt
    tee -quiet -file $reports_dir/${stage}_area.rpt {report_design_area}
    report_cell_usage -verbose -file $reports_dir/${stage}_cells.rpt
}
