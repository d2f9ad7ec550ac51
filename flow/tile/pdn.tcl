# Tile power grid

source [file join [file dirname [info script]] .. common openroad.tcl]
load_stage 2_3_pins {}

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M5 straps are the tile's supply pins. The top reaches them through
# stacked vias from its M8 and M9 mesh, so they run the full core height at
# the platform's 5.4 um pitch, one VDD and one VSS in each pitch.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300

# Vias
# The stock V2 to V4 stack under each strap keeps the deck's via spacing. Only
# the top's vias above M6 need an explicit cut pitch.
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

pdngen

save_stage 2_4_pdn
