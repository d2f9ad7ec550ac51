# dpe functional mode, in ps and fF
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drivers and loads
# The hand-off timing view is written without a driving cell, which would be
# counted into every arc, and the chip adds its own drivers
if {!([info exists ::TIMING_MODEL] && $::TIMING_MODEL)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports {res_valid res_data* res_tag*}]

# Budgets count from the mean arrival at the port registers
set outside [at_mean_arrival clk]
set outside_apb [at_mean_arrival pclk]

# Minimum delay of the clk inputs
# The flow's hold repair counts them INPUT_HOLD_MARGIN ps earlier (set by
# read_flow_constraints in flow/top/session.tcl): the flat timing run of the
# top with its 16 tiles takes the budgets from the register nearest the mean
# of all flops, tiles included, which lies earlier than the top's own mean
# at FF (8.7 ps on top route 13). Sign-off, the views and the flat run read 0.
if {[info exists ::INPUT_HOLD_MARGIN]} {
  set input_min [expr {-$::INPUT_HOLD_MARGIN}]
} else {
  set input_min 0
}

# Activation and weight load
set stream_inputs [get_ports {act_valid act_tag* act_data* wgt_valid wgt_tag* wgt_data*}]
set stream_outputs [get_ports {act_ready wgt_ready}]
set_input_delay {*}$outside -max 400 $stream_inputs
set_input_delay {*}$outside -min $input_min $stream_inputs
set_output_delay {*}$outside -max 400 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Results
set result_outputs [get_ports {res_valid res_data* res_tag*}]
set_input_delay {*}$outside -max 450 [get_ports res_ready]
set_input_delay {*}$outside -min $input_min [get_ports res_ready]
set_output_delay {*}$outside -max 500 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# APB
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$outside_apb -max 4000 $apb_inputs
set_input_delay {*}$outside_apb -min 0 $apb_inputs
set_output_delay {*}$outside_apb -max 4000 $apb_outputs
set_output_delay {*}$outside_apb -min 0 $apb_outputs

# Scan ports, chains 0 to 15 on clk and chain 16 on pclk
set clk_chain_inputs {}
set clk_chain_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_chain_inputs "scan_in\[$chain\]"
  lappend clk_chain_outputs "scan_out\[$chain\]"
}
set clk_chain_inputs [get_ports $clk_chain_inputs]
set clk_chain_outputs [get_ports $clk_chain_outputs]
set_input_delay {*}$outside -max 4000 $clk_chain_inputs
set_input_delay {*}$outside -min $input_min $clk_chain_inputs
set_output_delay {*}$outside -max 4000 $clk_chain_outputs
set_output_delay {*}$outside -min 0 $clk_chain_outputs
set_input_delay {*}$outside_apb -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$outside_apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$outside_apb -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$outside_apb -min 0 [get_ports {scan_out[16]}]

# The clk chains carry data only while scan_en is high, which the shift mode times at 10 ns.
# In this mode their 4 ns budgets would not fit a 1 ns cycle, so only their setup is dropped.
set_false_path -setup -from $clk_chain_inputs
set_false_path -setup -to $clk_chain_outputs

# Scan enable
# The test protocol holds scan_en at 0 in functional operation. Its
# transition into capture is timed in shift mode.
set_case_analysis 0 [get_ports scan_en]

# Resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# rst_n and presetn are asynchronous and each enters a two-flop synchroniser on its own clock.
# The bound keeps the wire to the first stage short, and a hold check has no meaning there.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# The clocks are asynchronous. Every crossing is a synchroniser or a register that a level
# handshake holds still while it is sampled, so the bound limits skew between the bits of a
# crossing to well under a clk period, and hold has no meaning.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
