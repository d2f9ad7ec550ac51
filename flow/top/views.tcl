# Abstract and timing views of the final top, one mode and corner per session
source [file join [file dirname [info script]] .. common openroad.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TOP_BUILD)/8_final.odb

# Constraints of the mode, without port drivers
# The driving cell would be counted into every arc of the view, and the chip
# adds its own drivers.
set mode $::env(TOP_VIEW_MODE)
set ::env(SDC_FILE) [dict get [list func $::env(TOP_SDC_FUNC) shift $::env(TOP_SDC_SHIFT)] $mode]
set ::clock_tree_built 1
set ::TIMING_MODEL 1
read_constraints $mode
read_spef $::env(TOP_BUILD)/8_final.spef

# Timing models, late and early
# The model writer leaves the derates out (flow/top/ocv_adders.tcl), so its
# view is written to a scratch file, and the late and early views are that
# view with each port arc's derate effect added, measured here with the
# SDC's derates and without them.
source [file join [file dirname [info script]] ocv_adders.tcl]
set views_dir $::env(TOP_BUILD)/views
file mkdir $views_dir
set name dpe_$::env(TOP_VIEW_NAME)
set model $views_dir/$name.model.lib
write_timing_model -library_name $name -cell_name dpe $model
# The model writer runs on timing not yet brought up to date: after an update
# (with the derates set or unset) it wrote res_valid's clock-to-output arcs
# at SS 34.5 ps later, which would count the derates twice with the adders.
# It also leaves the outputs' wires changed: after it, res_valid's latest
# arrival at SS read 683.2 ps without the derates, against 702.8 ps before it
# and in the flat run, so that its adder came out 34.2 ps where the derates
# add 35.1 ps. Reading the SPEF again puts every one of func mode's 4,120
# port figures at SS back to its value before the writer.
read_spef $::env(TOP_BUILD)/8_final.spef
set start [clock seconds]
set derated [ocv_port_figures]
unset_timing_derate
set plain [ocv_port_figures]
puts "OCV: [dict size $derated] port arcs timed with and without the derates in [expr {[clock seconds] - $start}] s"
set adders [ocv_adders $derated $plain]
set loads [ocv_output_loads]
set derates [ocv_sdc_derates $::env(SDC_FILE)]
ocv_write_view $adders $loads [dict get $derates late] late $model $views_dir/$name.lib
ocv_write_view $adders $loads [dict get $derates early] early $model $views_dir/${name}_early.lib
file delete $model
if {$mode ne "func" || $::env(TOP_VIEW_CORNER) ne "SS"} {
  exit
}

# Supply pins on M8
# pdngen makes block pins only on M9, so the M8 stripes of the mesh become a
# second pin of VDD and VSS here, in this session alone, before the abstract
# is written.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  $pin setPlacementStatus FIRM
  set stripes 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m8 || [$wire getWireShapeType] ne "STRIPE"} continue
      odb::dbBox_create $pin $m8 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      incr stripes
    }
  }
  if {!$stripes} {
    error "$supply has no M8 stripe"
  }
  puts "$supply: $stripes M8 stripes as pin shapes"
}

# Abstract
set lef $views_dir/dpe.lef
write_abstract_lef -bloat_occupied_layers $lef

# Cut layer obstructions
# The abstract writer covers the metal and implant layers only. Every cut
# layer from V0 to V8 is added over the rectangle of the M1 obstruction, so
# that no chip via lands inside the block. V9 stays open for the bumps.
set text [read_file $lef]
if {![regexp {\n    LAYER M1 ;\n((?: +RECT [^\n]+\n)+)} $text -> cover]} {
  error "$lef has no M1 obstruction"
}
set cuts ""
foreach cut {V0 V1 V2 V3 V4 V5 V6 V7 V8} {
  append cuts "    LAYER $cut ;\n$cover"
}
if {![regsub {(\n  OBS\n(?:    [^\n]+\n)+)  END\n} $text "\\1$cuts  END\n" text]} {
  error "$lef has no obstruction section to extend"
}
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
