# dpe scan shift mode, in ps and fF
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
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

# clk ports, scan chains 0 to 15 among them
set clk_chain_inputs {}
set clk_chain_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend clk_chain_inputs "scan_in\[$chain\]"
  lappend clk_chain_outputs "scan_out\[$chain\]"
}
set clk_inputs [get_ports [concat {act_valid act_tag* act_data* wgt_valid wgt_tag* wgt_data*} \
                                  {res_ready scan_en} $clk_chain_inputs]]
set clk_outputs [get_ports [concat {act_ready wgt_ready res_valid res_data* res_tag*} $clk_chain_outputs]]
set_input_delay {*}$outside -max 4000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 4000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# pclk ports, APB and scan chain 16
set pclk_inputs [get_ports {psel penable pwrite paddr* pwdata* scan_in[16]}]
set pclk_outputs [get_ports {prdata* pready pslverr scan_out[16]}]
set_input_delay {*}$outside_apb -max 4000 $pclk_inputs
set_input_delay {*}$outside_apb -min 0 $pclk_inputs
set_output_delay {*}$outside_apb -max 4000 $pclk_outputs
set_output_delay {*}$outside_apb -min 0 $pclk_outputs

# Scan enable
# scan_en is clocked by clk with the scan data, so its switch between the
# last shift and the capture edge is timed at test speed. In shift mode the
# tester drives clk and pclk from one timing edge at the same 10 ns period,
# so its paths into the scan enables of the pclk registers (chain 16 and the
# pclk clock gates) are synchronous to pclk as well: they keep the period's
# setup check and their hold check, and stay out of the crossing bounds below.

# Resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]

# rst_n and presetn are asynchronous and each enters a two-flop synchroniser on its own clock.
# The bound keeps the wire to the first stage short, and a hold check has no meaning there.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# No chain crosses between the two clocks. Every functional crossing keeps the same bound as
# in the functional mode. Into pclk, the bound ends at every pclk endpoint but the scan
# enables, whose paths from scan_en are synchronous (Scan enable, above). The crossings keep
# their hold checks: at the capture edge scan_en is 0 and the tester pulses both clocks from
# one edge, so a first synchroniser stage takes what the other clock launched at that edge
# unless the path outlasts the clock skew between the two.
set pclk_endpoints {}
foreach pin [get_pins -of_objects [all_registers -clock pclk -cells]] {
  if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]
      && [get_property $pin lib_pin_name] ni {SE CLK}} {
    lappend pclk_endpoints $pin
  }
}
set pclk_endpoints [concat $pclk_endpoints $pclk_outputs]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $pclk_endpoints
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
