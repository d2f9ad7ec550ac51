# Hold repair and legalisation on the built tree

source [file join [file dirname [info script]] .. common openroad.tcl]
load_stage 4_2_setup {SS FF}
set_layer_settings
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Hold delay on the chain inputs
# res_in and tok_in carry the 80 ps hold budget of the result chain, and
# repair_timing -hold added buffers elsewhere but never on these endpoints,
# with their slack stuck at -81 ps. Each register input behind them gets a
# chain of RVT buffers instead, one per round, until it meets the margin.
set margin $::env(HOLD_MARGIN)
set chain_ports [get_ports {res_in_* tok_in_*}]
set hold_buffer BUFx2_ASAP7_75t_R
set added 0
for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set short {}
    foreach path_end [find_timing_paths -from $chain_ports -path_delay min \
        -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
        lappend short [get_property $path_end endpoint]
    }
    puts "Hold round $round: [llength $short] chain endpoints below $margin ps"
    if {![llength $short]} break
    foreach pin $short {
        insert_buffer -buffer_cell $hold_buffer -load_pins $pin \
            -buffer_name chain_hold_${round}_$added -net_name chain_hold_net_${round}_$added
        incr added
    }
}
puts "Chain hold buffers: $added"

# Remaining hold at FF without giving setup back
# scan_en is released for hold repair: func holds it at 0, but shift times
# its paths into every SE pin, and tile sign-off 3 found them 6.4 ps short
# at FF after a repair that had never seen them.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $margin -max_buffer_percent 10 -verbose
set_case_analysis 0 [get_ports scan_en]

# Legalise the new buffers and resized cells
detailed_placement
optimize_mirroring
check_legal_placement $reports_dir/4_cts_placement.rpt
global_connect
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area
save_stage 4_cts
