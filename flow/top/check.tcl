# Checks on the placed top in one mode: constraints, supplies and legal placement
source [file join [file dirname [info script]] .. common openroad.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TOP_BUILD)/4_place.odb
set mode $::env(CHECK_MODE)
set ::env(SDC_FILE) $::env(TOP_SDC_[string toupper $mode])
read_constraints $mode

check_constraints $reports_dir/4_place_check_setup_$mode.rpt
check_supply_pins
check_legal_placement $reports_dir/4_place_placement.rpt
