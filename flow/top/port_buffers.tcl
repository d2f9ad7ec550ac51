# Port buffers
# A port that meets logic gets a buffer of its own beside it, so that the
# logic sees a cell's drive, the port sees one load, and hold repair has a
# driver to work from. Top sign-off 3 found 38 ports meeting logic with
# nothing between (electrical, port_buffers), and scan_in[9] missing hold by
# 30.6 ps at SS over a bare wire that repair could not lengthen. Ports whose
# only neighbours are registers, buffers, inverters or tiles are left as
# they are, since the west strip is where the top's routing demand sits;
# every scan_in port gets one for the hold reason.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]
if {$port_buffer_master eq "NULL"} {
  error "no BUFx4_ASAP7_75t_$primary_vt"
}

proc port_neighbour_is_plain {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set name [$master getName]
  if {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} {
    return 1
  }
  return [expr {[$master findMTerm CLK] ne "NULL" && ![string match ICG* $name]}]
}

# The port's place, moved a micron inside the core for the legaliser
proc port_buffer_location {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set inset 1000
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list $x $y]
}

set buffered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || $name in {clk pclk}} {
    continue
  }
  if {![llength [$net getITerms]]} {
    continue
  }
  set plain 1
  foreach iterm [$net getITerms] {
    if {![port_neighbour_is_plain [$iterm getInst]]} {
      set plain 0
    }
  }
  if {$plain && ![string match scan_in* $name]} {
    continue
  }

  # The port moves to a net of its own; the buffer joins the two
  set index [llength $buffered]
  set inst [odb::dbInst_create $block $port_buffer_master port_buffer_$index]
  set port_net [odb::dbNet_create $block port_buffer_net_$index]
  $bterm disconnect
  $bterm connect $port_net
  switch [$bterm getIoType] {
    INPUT {
      [$inst findITerm A] connect $port_net
      [$inst findITerm Y] connect $net
    }
    OUTPUT {
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $port_net
    }
    default {
      error "port $name is neither an input nor an output"
    }
  }
  $inst setLocation {*}[port_buffer_location $bterm]
  $inst setPlacementStatus PLACED
  lappend buffered $name
}
puts "Port buffers: [llength $buffered] ([join $buffered {, }])"

# The moved ports take their names back from the nets behind the buffers
source [file join [file dirname [info script]] port_names.tcl]
keep_port_net_names
