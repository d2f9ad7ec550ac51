# Electrical and setup repair of the placed top, legalisation, and timing at both corners
source [file join [file dirname [info script]] .. common openroad.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TOP_BUILD)/4_1_gplace.odb

# A query that matches nothing stops the stage
make_queries_strict
read_sdc $::env(TOP_SDC_FUNC)

# Repair passes over a net under case analysis, so scan_en stays free in the
# flow, which also gives the shift paths their hold repair
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops power analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
set_dont_use $dont_use_cells

estimate_parasitics -placement

# Electrical repair and legalisation
repair_design -slew_margin 10 -cap_margin 10

# repair_design strings the skid read pointers' loads into buffer chains;
# setup repair rebuilds those nets as trees
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Repair buffers join the supplies
global_connect
estimate_parasitics -placement

# Reports
set reports $::env(TOP_BUILD)/reports
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > $reports/place_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > $reports/place_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
check_setup -verbose > $reports/place_check_setup.txt

set summary [open $reports/place_summary.txt w]
foreach {corner side label} {slow max setup fast min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
  puts $summary [format "%s %s WNS %.1f ps TNS %.1f ps" $label $corner $worst $total]
}
close $summary
puts [exec cat $reports/place_summary.txt]

write_db $::env(TOP_BUILD)/4_place.odb
write_def $::env(TOP_BUILD)/4_place.def
