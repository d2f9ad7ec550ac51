# Tap cells and supply connections

source [file join [file dirname [info script]] .. common openroad.tcl]
load_stage 2_4_pdn {}

# The platform script takes its settings from the environment. The tile has
# no macros, so the halo never applies.
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $platform_dir/openRoad/tapcell.tcl

global_connect

# Every row gets taps
set block [ord::get_db_block]
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    dict set tapped [lindex [$inst getLocation] 1] 1
}
set bare 0
foreach row [$block getRows] {
    if {![dict exists $tapped [lindex [$row getOrigin] 1]]} { incr bare }
}
if {$bare} {
    error "$bare of [llength [$block getRows]] rows have no tap cell"
}
puts "Taps: every one of [llength [$block getRows]] rows has tap cells"

check_supply_pins

save_stage 2_5_taps
