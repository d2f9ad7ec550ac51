# Global placement of the top's own cells, scan chains and the scan_en tree
source [file join [file dirname [info script]] .. common openroad.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TOP_BUILD)/3_floorplan.odb

# A query that matches nothing stops the stage
make_queries_strict
read_sdc $::env(TOP_SDC_FUNC)

# scan_en stays free, so that placement's own repair buffers it like the
# other nets before the tree below replaces those buffers
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops power analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER)
set_dont_use $dont_use_cells

# Global placement
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY) -pad_left 1 -pad_right 1

# Scan chains by location, and the tree of their enable
source [file join [file dirname [info script]] stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# Port buffers, before repair sees the ports
source [file join [file dirname [info script]] port_buffers.tcl]

# Repair follows in a session of its own: in this one, repair_design crashed
# in the timer (signal 11 in findFlatDbNet) after the scan_en tree's edits
write_db $::env(TOP_BUILD)/4_1_gplace.odb
