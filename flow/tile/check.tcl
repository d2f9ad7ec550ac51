# Stage checks: constraints, supplies and, once legalised, placement

source [file join [file dirname [info script]] .. common openroad.tcl]
set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
load_stage $stage SS
read_constraints $mode

check_constraints $reports_dir/${stage}_check_setup_$mode.rpt
check_supply_pins
if {$::env(CHECK_PLACEMENT)} {
    check_legal_placement $reports_dir/${stage}_placement.rpt
}
