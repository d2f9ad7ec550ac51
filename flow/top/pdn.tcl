# Power grid: rows and strip straps below, M8/M9 mesh over the whole die, tiles joined from M8
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top rows and mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
# M8 and M9 straps nearly as wide as the kit allows (2 um; the bump points
# in the sign-off configuration follow their centres, flow/top/bumps.py): in top
# sign-off 4 the mesh took about 10.7 of the 14.1 mV that the west strip's
# top cells drop on VSS once each tile's current is spread along its straps
# (the own IR check), and wider straps lower that share by a fifth.
add_pdn_stripe -grid top -layer M8 -width 1.96 -spacing 3.44 -pitch 10.8 -offset 1.82
add_pdn_stripe -grid top -layer M9 -width 1.96 -spacing 3.44 -pitch 10.8 -offset 1.82
set stack_rows 4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# pdngen's default via arrays break the V6 and V7 spacing in a stack up to M8, and V8 spacing
# between the two mesh layers, so the cut pitches are set here. A stack as tall as the M8 strap
# leaves an M6 shape over M6's 0.64 um limit on vertical width, so each stack takes four rows.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08 -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M5 supply straps meet the M8 mesh through stacked vias
# The rows stop a halo short of each tile, and the top's M5 straps reach half a row further,
# so the outermost rail of every channel row still gets its vias
define_pdn_grid -name tile -macro -cells dpe_tile -voltage_domains CORE -grid_over_boundary \
  -halo [lrepeat 4 [expr {$::env(TOP_ROW_HALO) - 0.54}]]
add_pdn_connect -grid tile -layers {M5 M8} -cut_pitch 0.08 -max_rows $stack_rows

pdngen
