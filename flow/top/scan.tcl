# Scan swap: every plain flop becomes the mux-D scan flop of the same drive
source [file join [file dirname [info script]] libraries.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(TOP_TILE_LEF)
read_verilog $::env(TOP_BUILD)/1_synth.v
link_design dpe

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# SI takes the flop's own QN until the chains are stitched after placement, so no input floats
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R)$} $name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set flop_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master ${flop_name}_scan]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  $scan_flop rename $flop_name
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan flops $swapped, plain flops left $plain"
if {$plain > 0} {
  error "plain flops left after the scan swap"
}

write_db $::env(TOP_BUILD)/2_scan.odb
write_verilog $::env(TOP_BUILD)/2_scan.v
