# Static drop of one supply net of the top, with each tile's current spread along its straps
# Run by tests/own/ir_levels.py, which writes the inputs named below into IR_WORK:
#   tile.lef     the tile's abstract, its M5 supply straps cut into equal segments
#   watts.tcl    dict `watts`: instance name to power in W (the tiles' from their own sign-off)
#   ohms.tcl     dict `ohms`: sheet resistance of each metal and resistance of each cut, in ohms
#   sources      list `sources`, set by the caller: the rail's bump points {layer x y} in um
# The solver draws a block's current at the middle of each of its supply pin shapes, so cutting
# the straps into segments spreads a tile's current along them, as its cells draw it.
set work $::env(IR_WORK)
set rail $::env(IR_RAIL)
source $::env(IR_PLATFORM_TCL)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $work/tile.lef
read_def $::env(IR_DEF)
source $work/watts.tcl

# Sheet resistance of each layer and resistance of each cut, in ohms, from ohms.tcl
set tech [ord::get_db_tech]
source $work/ohms.tcl
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $ohms $layer] || [dict get $ohms $layer] <= 0} {
    error "layer $layer has no resistance"
  }
}
dict for {layer value} $ohms {
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} {
    error "the technology has no layer $layer"
  }
  $found setResistance $value
}
puts "resistances: [join [lmap layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  format %s=%.3f $layer [[$tech findLayer $layer] getResistance]}] { }]"

set block [ord::get_db_block]
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
set powered 0
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    psm::set_inst_power $inst [sta::cmd_scene] $power
    incr powered
    set total [expr {$total + $power}]
  }
}
if {$powered != [dict size $watts]} {
  error "[dict size $watts] instances have a power, $powered of them are in the layout"
}
puts [format "powered: %d instances, %.3f mW" $powered [expr {$total * 1e3}]]

# The rail is fed at its bump points alone: its port's shapes make way for them
set net [$block findNet $rail]
if {$net eq "NULL"} {
  error "no net $rail"
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_source]
}
foreach pin [$port getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
set dbu [$block getDbUnitsPerMicron]
foreach source $sources {
  lassign $source layer x y
  # A point on the strap: a square across the strap under it
  set square {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {[$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax] && [$box yMin] <= $y * $dbu && $y * $dbu <= [$box yMax]} {
        if {[$box getDY] >= [$box getDX]} {
          set half [expr {[$box getDX] / 2}]
          set cy [expr {round($y * $dbu)}]
          set square [list [$box xMin] [expr {$cy - $half}] [$box xMax] [expr {$cy + $half}]]
        } else {
          set half [expr {[$box getDY] / 2}]
          set cx [expr {round($x * $dbu)}]
          set square [list [expr {$cx - $half}] [$box yMin] [expr {$cx + $half}] [$box yMax]]
        }
      }
    }
  }
  if {![llength $square]} {
    error "bump point ($x, $y) is on no $layer shape of $rail"
  }
  odb::dbBox_create $pin [$tech findLayer $layer] {*}$square
}
$pin setPlacementStatus FIRM
puts "sources: [llength $sources] points on $rail"
analyze_power_grid -net $rail -voltage_file $work/$rail.voltage.csv
puts "IR FINISHED"
