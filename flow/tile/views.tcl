# Abstract and timing view of the tile
# One corner per session: with several loaded, the fast view takes the slow
# clock-to-output, which would hide hold misses at the top.

source [file join [file dirname [info script]] .. common openroad.tcl]
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
load_stage $stage $corner
set_layer_settings

# Constraints without port drivers
# The driving cell would be counted into every arc of the view, and the top
# adds its own drivers anyway.
set ::TIMING_MODEL 1
if {$stage eq "6_final"} {
    set ::clock_tree_built 1
    read_constraints func
    read_spef $build_dir/6_final.spef
} else {
    read_constraints func
    estimate_parasitics -placement
}

set views_dir $build_dir/views
file mkdir $views_dir
set name $::env(DESIGN_NAME)_$::env(VIEW_NAME)

# Input slew
# The model's checks at the data pins are scalars, taken at one input slew.
# Written at an ideal edge alone, a view let the top bring a tile-row bus bit
# to a tile at 1.27 ns (top route 8): sign-off, reading the view, passed that
# path by 168 ps, while the flat run, where the tile's first input buffer took
# 620 ps, missed it by 30.9 ps. So the view now carries the kit's own input
# slew limit, 320 ps in every ASAP7 cell library, as max_transition on each
# data input, and takes each check at the end of that range that is hardest
# for it: setup and recovery from a model written at the limit, hold and
# removal from one written at an ideal edge. Any slew the top delivers within
# the limit then meets the view's checks in the flat design too.
set input_slew_limit 320
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ne "clk"} {
        lappend data_inputs $port
    }
}
write_timing_model -library_name $name -cell_name $::env(DESIGN_NAME) $views_dir/$name.hold.lib
set_input_transition $input_slew_limit $data_inputs
write_timing_model -library_name $name -cell_name $::env(DESIGN_NAME) $views_dir/$name.setup.lib

proc merge_views {hold_path setup_path limit out_path} {
    set hold_lines [split [read_file $hold_path] "\n"]
    set setup_lines [split [read_file $setup_path] "\n"]
    if {[llength $hold_lines] != [llength $setup_lines]} {
        error "views at the two slews differ in length: $hold_path, $setup_path"
    }
    set out {}
    set type ""
    set pin ""
    set limited 0
    set changed 0
    foreach hold $hold_lines setup $setup_lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $hold -> pin]} {
            set type ""
        } elseif {[regexp {^\s*bus\(} $hold]} {
            set pin ""
        }
        regexp {^\s*timing_type : ([a-z_]+);} $hold -> type
        set line $hold
        if {$hold ne $setup} {
            if {![regexp {^\s*values\(} $hold]} {
                error "views at the two slews differ outside a table: '$hold' against '$setup'"
            }
            if {[regexp {^(setup|recovery)_} $type]} {
                set line $setup
                incr changed
            }
        }
        lappend out $line
        if {[regexp {^(\s*)direction : input;} $hold -> indent] && $pin ni {"" clk}} {
            lappend out "${indent}max_transition : $limit;"
            incr limited
        }
    }
    if {!$limited || !$changed} {
        error "merged view has $limited input slew limits and $changed setup tables from the slow edge"
    }
    set file [open $out_path w]
    puts -nonewline $file [join $out "\n"]
    close $file
    puts "view $out_path: $limited inputs limited to $limit ps, $changed setup and recovery tables at that slew"
}
merge_views $views_dir/$name.hold.lib $views_dir/$name.setup.lib $input_slew_limit $views_dir/$name.lib
file delete $views_dir/$name.hold.lib $views_dir/$name.setup.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN_NAME).lef
    # Supply straps as 5.4 um pieces of the same shape (flow/tile/split_supply_pins.py):
    # the sign-off's drop analysis draws a block's current at the middle of each
    # supply pin shape, and with whole 79 um straps it put each strap's current
    # up to 5 um from the top's nearest via stack (3.52% on VDD and 3.59% on VSS
    # in top sign-off 5, where the same solver read 1.09% and 1.61% with the
    # current spread along the straps)
    puts [exec python3 $flow_root/flow/tile/split_supply_pins.py $views_dir/$::env(DESIGN_NAME).lef 5.4]
}
