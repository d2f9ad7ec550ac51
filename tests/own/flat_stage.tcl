# Netlist and estimated parasitics of an earlier top stage, for flat timing before the final files
source [file join [file dirname [info script]] .. .. flow common platform.tcl]

source $platform_dir/liberty_suppressions.tcl
foreach lib [liberty_files SS] {
  read_liberty $lib
}
read_db $::env(FLAT_STAGE_DB)
write_verilog $::env(FLAT_STAGE_NETLIST)

# Wire estimates as the top's own stages make them
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M6
if {[grt::have_routes]} {
  estimate_parasitics -global_routing -spef_file $::env(FLAT_STAGE_SPEF)
} else {
  estimate_parasitics -placement -spef_file $::env(FLAT_STAGE_SPEF)
}
