# Checks on the placed top in one mode: constraints, supplies and legal placement
source [file join [file dirname [info script]] .. common openroad.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TOP_BUILD)/4_place.odb
set mode $::env(CHECK_MODE)
set ::env(SDC_FILE) $::env(TOP_SDC_[string toupper $mode])
read_constraints $mode

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave every
# register behind a gate unclocked in shift mode. For this check the shift value is held on the
# scan flops' SE pins instead, and the gates' SE pins stay free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set_case_analysis 1 [get_pins [$inst getName]/SE]
    }
  }
}

check_constraints $reports_dir/4_place_check_setup_$mode.rpt
check_supply_pins
check_legal_placement $reports_dir/4_place_placement.rpt
