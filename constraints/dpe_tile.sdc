# dpe_tile constraints (ps, fF), modes func and shift by MODE

if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "dpe_tile.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# clk
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test enable
# scan_en selects SI in every scan flop and opens every clock gate. The test
# protocol holds it at 0 in functional operation, so the functional mode
# holds it there by case analysis. In shift mode it is a clocked input like
# the other scan pins (budget below), so that its transition into every SE
# pin is timed at the shift clock.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Timing views are written without a driving cell, so the top sees the bare
# pin arcs and adds its own drivers.
set timing_model [expr {[info exists ::TIMING_MODEL] && $::TIMING_MODEL}]
if {!$timing_model} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# Every tile pin is registered at both ends, and the top spends the other
# half of the period on its own register and the 12 um channel.
set outside [at_mean_arrival clk]
set budget [expr {$period / 2}]

# Activation and weight load (west)
set_input_delay {*}$outside -max $budget [get_ports {act_* wgt_*}]
set_input_delay {*}$outside -min 0 [get_ports {act_* wgt_*}]

# Result chain and read tokens (west in, east out)
# Chain data from the west neighbour arrives about 36 ps after the edge at the
# fast corner, with nothing in the vertical channel to delay it. The tile
# takes the hold margin itself by treating these inputs as 80 ps early.
set_input_delay {*}$outside -max $budget [get_ports {res_in_* tok_in_*}]
set_input_delay {*}$outside -min -80 [get_ports {res_in_* tok_in_*}]
set_output_delay {*}$outside -max $budget [get_ports {res_out_* tok_out_*}]
set_output_delay {*}$outside -min 0 [get_ports {res_out_* tok_out_*}]

# Reset, stall and tile enable (south)
set_input_delay {*}$outside -max $budget [get_ports {reset stall tile_en}]
set_input_delay {*}$outside -min 0 [get_ports {reset stall tile_en}]

# Scan (south)
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
