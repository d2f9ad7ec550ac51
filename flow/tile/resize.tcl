# Port buffers and electrical repair

source [file join [file dirname [info script]] .. common openroad.tcl]
load_stage 3_2_scan SS
set_layer_settings
read_constraints func
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Port buffers
# buffer_ports leaves out inputs under case analysis, so scan_en gets its
# buffer by hand. The tree of buffers behind it comes from repair_design.
buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -net [get_nets [$scan_enable getName]] -buffer_cell [lindex $buffer_cell 0] \
    -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# scan_en switches between shift and capture, but each mode holds it constant
# and repair_design passes over constant nets. It is released for the repair
# so that its tree gets buffered like any other net.
unset_case_analysis [get_ports scan_en]
repair_design -verbose
global_connect

report_design_area
save_stage 3_3_resized
