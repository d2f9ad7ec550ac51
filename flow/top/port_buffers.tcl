# Port buffers
# Each port that switches needs a buffer or inverter as its only neighbour
# (signoff electrical, port_buffers). Top sign-off 3 found 38 ports meeting
# logic bare, and scan_in[9] missing hold by 30.6 ps at SS over a bare wire
# that repair could not lengthen; top sign-off 4 found 19 more that the first
# version of this script had taken as plain: the resets into their
# synchronisers' first stages, the scan_out ports driven by the tiles, and
# scan_out[16] driven by its chain's last flop. So a port gets a BUFx4 of its
# own next to it unless every neighbour is a buffer or inverter. An input
# whose every load is a register's D pin is left to hold repair, which gives
# each of them a delay cell at the port (all 310 in top route 7), since 300
# more buffers in the west strip cost routing there; the repair after
# global route then buffers any that hold repair left bare. The resets are
# never left to it:
# rst_n and presetn meet only their synchronisers' D pins, but their hold is
# a false path (the constraints), so hold repair gives them no delay cell and
# top sign-off 4 found both bare. Sourced after global placement, again by
# the repair after global route, and by the optional ECO on the routed top,
# where it finds only what is still bare.
set block [ord::get_db_block]
# Instance and net names start with this prefix (the ECO sets its own)
if {![info exists port_buffer_prefix]} {
  set port_buffer_prefix port_buffer
}
# Inputs into register D pins alone are left to hold repair (above), but not
# by the later passes, which come after it
if {![info exists port_buffer_data_exempt]} {
  set port_buffer_data_exempt 1
}
# Inputs whose hold is not timed, so that hold repair never reaches them
if {![info exists port_buffer_untimed_hold]} {
  set port_buffer_untimed_hold {rst_n presetn}
}
set port_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$primary_vt]
if {$port_buffer_master eq "NULL"} {
  error "no BUFx4_ASAP7_75t_$primary_vt"
}

proc port_neighbour_is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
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
  set buffered_only 1
  set data_only 1
  foreach iterm [$net getITerms] {
    if {![port_neighbour_is_buffer [$iterm getInst]]} {
      set buffered_only 0
      set master [[$iterm getInst] getMaster]
      if {!$port_buffer_data_exempt || $name in $port_buffer_untimed_hold || [$bterm getIoType] ne "INPUT" || [$master isBlock] || [$master findMTerm CLK] eq "NULL"
          || [[$iterm getMTerm] getName] ne "D"} {
        set data_only 0
      }
    }
  }
  if {$buffered_only || $data_only} {
    continue
  }

  # The port moves to a net of its own; the buffer joins the two
  set index [llength $buffered]
  set inst [odb::dbInst_create $block $port_buffer_master ${port_buffer_prefix}_$index]
  set port_net [odb::dbNet_create $block ${port_buffer_prefix}_net_$index]
  if {$inst eq "NULL" || $port_net eq "NULL"} {
    error "cannot create ${port_buffer_prefix}_$index or its net"
  }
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
