# Stage checks: constraints, supplies and, once legalised, placement

source [file join [file dirname [info script]] .. common openroad.tcl]
set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
load_stage $stage SS
read_constraints $mode

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every register behind a gate unclocked in shift mode. For this
# check the shift value is held on the scan flops' SE pins instead, and the
# gates' SE pins stay free.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            set_case_analysis 1 [get_pins [$inst getName]/SE]
        }
    }
}

check_constraints $reports_dir/${stage}_check_setup_$mode.rpt
check_supply_pins
if {$::env(CHECK_PLACEMENT)} {
    check_legal_placement $reports_dir/${stage}_placement.rpt
}
