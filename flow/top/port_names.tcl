# Port nets keep their ports' names
# write_verilog names a port's net after the port. Where an edit moves a port
# to a new net and leaves its old name on the net behind a buffer, the netlist
# drives the port from inside (Verilator: ASSIGNIN on scan_in in top route 7,
# whose port buffers were inserted that way). Each port whose net has another
# name takes its name back, by a swap with the net that holds it.
proc keep_port_net_names {} {
  set block [ord::get_db_block]
  set renamed {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name} {
      continue
    }
    set holder [$block findNet $name]
    set old [$net getName]
    if {$holder ne "NULL"} {
      if {[llength [$holder getBTerms]]} {
        error "net $name belongs to port [[lindex [$holder getBTerms] 0] getName] as well as to $name"
      }
      $holder rename "${old}__swap"
      $net rename $name
      $holder rename $old
    } else {
      $net rename $name
    }
    lappend renamed $name
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getName] ne [$bterm getName]} {
      error "port [$bterm getName] is still on net [$net getName]"
    }
  }
  puts "Port nets renamed after their ports: [llength $renamed]"
  return [llength $renamed]
}
