# Setup and hold repair on the built trees, then legalisation
source [file join [file dirname [info script]] session.tcl]
open_top_stage 5_1_cts
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -verbose

# Hold at FF, with the margin that flat timing across the tile boundary needs
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 60 -verbose

detailed_placement
optimize_mirroring
check_legal_placement $reports_dir/5_cts_placement.rpt
global_connect
check_supply_pins

estimate_parasitics -placement
top_summary $reports_dir/5_cts_summary.txt "placement parasitics"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/5_cts_electrical.txt
report_design_area
write_db $::env(TOP_BUILD)/5_cts.odb
