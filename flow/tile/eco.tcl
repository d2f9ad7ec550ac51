# Timing ECO on the routed tile: RVT cells on failing setup paths become LVT
# The two flavours of a cell share one layout, so the swap moves no pin and
# no wire, and the routing stays as it is. Hold at FF is checked after each
# round, since the faster cells shorten the early paths too.

source [file join [file dirname [info script]] .. common openroad.tcl]
load_stage 6_1_detail_route {SS FF}
set_layer_settings
set ::clock_tree_built 1
read_constraints func

read_spef -corner SS $build_dir/6_1_detail_route.spef
read_spef -corner FF $build_dir/6_1_detail_route.spef

set margin $::env(ECO_SETUP_MARGIN)
set summary [open $reports_dir/6_2_eco_summary.txt w]
proc record {summary label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set line [format "%s: setup %.1f ps (%d endpoints), hold %.1f ps" $label $setup \
        [sta::endpoint_violation_count max] $hold]
    puts $summary $line
    puts $line
    return [list $setup $hold]
}

set swapped 0
lassign [record $summary "routed, extracted"] setup hold
for {set round 0} {$round < 10 && $setup < $margin} {incr round} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin] {
        foreach pin [[$path_end path] pins] {
            # Ports have no cell
            if {![string match */* [get_full_name $pin]]} continue
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match *_ASAP7_75t_R $master]} {
                dict set cells [get_full_name $cell] [string range $master 0 end-1]L
            }
        }
    }
    if {![dict size $cells]} break
    dict for {name master} $cells {
        replace_cell [get_cells $name] $master
        incr swapped
    }
    lassign [record $summary "round $round, [dict size $cells] cells to LVT"] setup hold
}
puts $summary "cells swapped to LVT: $swapped"
close $summary
if {$hold < 0} {
    error "hold at FF is $hold ps after the swaps"
}

save_stage 6_2_eco
