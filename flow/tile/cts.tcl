# Clock tree and the padded branch ahead of the root gate

source [file join [file dirname [info script]] .. common openroad.tcl]
load_stage 3_place {SS FF}
set_layer_settings
read_constraints func
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Clock gates in LVT
# The RTL names ICGx1 in RVT. At the slow corner each gate level cost about
# 30 ps of insertion with it, so every gate becomes the LVT ICGx2, which has
# the same pins and function.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_$primary_vt]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# Tree below every gate
# BUFx12 in LVT on the M5 wire estimate, in clusters of up to 30 sinks. The
# weight-bank gates, whose flops spread over a whole column, end up three
# levels deep and set the depth that the other branches are balanced to.
# Dummy loads stay off because CKINVDCx16_ASAP7_75t_R has no layout, which
# stops the tree builder with CTS-0118.
set clock_buffer BUFx12_ASAP7_75t_$primary_vt
clock_tree_synthesis -root_buf $clock_buffer -buf_list [list $clock_buffer] \
    -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
    -balance_levels -repair_clock_nets -dont_use_dummy_load

# Propagated clocks from here on
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# Registers ahead of the root gate
# The reset, stall and tile enable registers and the root gate's clock pin
# are the only loads of the clk net. The tree builder puts two buffers in
# front of the root gate and balances the registers with a long chain. Both
# are removed, the pin drives the root gate directly, and the registers get
# their own chain of buffers padded up to the mean leaf arrival.
set block [ord::get_db_block]
set front_buffers {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend front_buffers [$inst getName]
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
puts "Buffers in front of the root gate and the control registers: [llength $front_buffers]"
remove_buffers {*}$front_buffers

set control_pins {}
set clock_net [get_nets [[[$block findBTerm clk] getNet] getName]]
foreach pin [get_pins -of_objects $clock_net] {
    if {[get_property $pin direction] ne "input"} continue
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend control_pins $pin
}
puts "Registers ahead of the root gate: [lmap pin $control_pins {get_full_name $pin}]"

proc leaf_arrivals {} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

proc control_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

# One buffer at a time, each about 20 ps, until the registers are within
# half a buffer of the mean
set pad_buffer BUFx4_ASAP7_75t_$primary_vt
for {set index 0} {$index < 24} {incr index} {
    estimate_parasitics -placement
    set arrivals [leaf_arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set arrival [control_arrival $control_pins]
    puts [format "Control branch: %.1f ps against a mean of %.1f ps" $arrival $mean]
    if {$arrival > $mean - 10} break
    insert_buffer -buffer_cell $pad_buffer -load_pins $control_pins \
        -buffer_name control_clock_pad_$index -net_name control_clock_$index
}

global_connect
set arrivals [leaf_arrivals]
puts [format "Leaf arrival at SS, late: %.1f to %.1f ps over %d registers" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
report_worst_slack -max
report_worst_slack -min

save_stage 4_1_cts
