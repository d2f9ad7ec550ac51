# Global route and repair on its parasitics
# Run twice: after the first route with the leaf clusters touched up on the
# routed clock wires, and again on a route of the repaired design, so that
# the route that the detailed router follows has been repaired against a
# route of nearly the same netlist.
source [file join [file dirname [info script]] session.tcl]
set from $::env(TOP_GRT_FROM)
set to $::env(TOP_GRT_TO)
open_top_stage $from

# CUGR in place of FastRoute
# FastRoute met about 1,100 overflowing edges on M6 over the north tile row,
# where M6 is the only horizontal layer above the tiles, and stopped after 15
# of its extra iterations with GRT-0228 (an edge usage of 65535). CUGR's maze
# stage ends with a few hundred, which the detailed router takes. CUGR has no
# incremental mode, so the repaired design is routed again from the start, in
# a session of its own: a second CUGR run in this one counted the first run's
# wires again (51,102 overflowing edges) and left nets without guides.
set_global_routing_layer_adjustment $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) $::env(TOP_LAYER_ADJUSTMENT)
tee -file $reports_dir/${to}_congestion.rpt {
  global_route -use_cugr -verbose -congestion_report_file $reports_dir/${to}_overflow.rpt
}

estimate_parasitics -global_routing
top_summary $reports_dir/${to}_before.txt "global route parasitics, before repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/${to}_electrical_before.txt

# The clock's routed wires move the leaf groups apart, most at the fast corner,
# and move the tile pins against the top's registers
# (insert_buffer legalises each pad with the detailed placer, which crashes
# with a floating point exception here unless it has run once in the session;
# the placement is legal already, so that run moves nothing)
# Leaf nets whose registers, with their driver, spread over more than 60 um
# are split by location first (flow/top/clock_leaves.tcl), so that the
# levelling below counts their new buffers.
if {$::env(TOP_GRT_LEAVES)} {
  detailed_placement
  source [file join [file dirname [info script]] clock_leaves.tcl]
  split_wide_clock_leaves 60 45
  level_clock clk_route_leaf mean mean 15 10 4 -global_routing
  level_roots clk_route -global_routing
}

# The next route of the repaired design moves wires again, and left the
# tile-row buses up to 34 ps over the slew limit after a margin of 10%
# (top route 4), so this repair keeps a quarter of the limit in hand
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -verbose

# Setup repair may take buffers out, which hands their loads to the net
# above: in top route 14's first try the second repair removed two, so that
# one BUFx5 drove 59 pins at 411.9 ps against the 320 ps slew limit after the
# last global route. With TOP_GRT_SLEW_AFTER_SETUP=1 the slew and capacitance
# repair runs again.
if {$::env(TOP_GRT_SLEW_AFTER_SETUP)} {
  repair_design -slew_margin 25 -cap_margin 20
}
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 20 -verbose

# A data input that hold repair left bare gets its port buffer now, before
# the detailed route (flow/top/port_buffers.tcl left such inputs to hold repair)
set port_buffer_data_exempt 0
set port_buffer_prefix port_buffer_${to}
source [file join [file dirname [info script]] port_buffers.tcl]

# With TOP_PORT_LEVELLING=1 the port registers level with the mean of the
# top's registers, last (see level_port_registers); the second global route's
# repair times the moves
if {$::env(TOP_GRT_LEAVES) && $::env(TOP_PORT_LEVELLING)} {
  level_port_registers clk_route_port 12 3 -global_routing
}
detailed_placement
check_legal_placement $reports_dir/${to}_placement.rpt
global_connect
check_supply_pins

write_db $::env(TOP_BUILD)/$to.odb
