# load_flat_design CORNER MODE: dpe and its 16 tiles flat at SS, TT or FF in mode func or shift, inputs from FLAT_*; returns a dict of what was read

source [file join [file dirname [info script]] .. .. flow common platform.tcl]

proc flat_input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A name that finds no pin counts as loaded, so that it is never left out
proc flat_driver_has_loads {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    set driver [sta::get_port_pin $port]
  } else {
    set driver [get_pins -quiet $name]
    if {[llength $driver] != 1} {
      return 1
    }
  }
  set connected [$driver connected_pin_iterator]
  set loads 0
  while {[$connected has_next]} {
    set pin [$connected next]
    if {$pin ne $driver && [$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      incr loads
    }
  }
  $connected finish
  return [expr {$loads > 0}]
}

proc load_flat_design {corner mode} {
  if {$mode ni {func shift}} {
    error "unknown mode $mode"
  }
  set sdc constraints/dpe.$mode.sdc
  set top_netlist [flat_input FLAT_TOP_NETLIST build/dpe/8_final.v]
  set tile_netlist [flat_input FLAT_TILE_NETLIST build/dpe_tile/6_final.v]
  set top_spef [flat_input FLAT_TOP_SPEF build/dpe/8_final.spef]
  set tile_spef [flat_input FLAT_TILE_SPEF build/dpe_tile/6_final.spef]
  set openroad [expr {[info commands ::ord::get_db] ne ""}]

  # Inputs
  # FLAT_TOP_SPEF=none leaves the top without parasitics on purpose, for a
  # look at a stage that has none. The caller then sees it as unannotated.
  set files [list $top_netlist $tile_netlist $tile_spef $sdc {*}[liberty_files $corner]]
  if {$top_spef ne "none"} {
    lappend files $top_spef
  }
  foreach file $files {
    if {![file readable $file]} {
      error "missing input $file"
    }
  }

  # Liberty
  # STA-1212 is the kit's timing group on an output port, STA-1111 the fast
  # RVT library's missing arcs, and 198 a black box for every tap and filler.
  if {$openroad} {
    suppress_message STA 1212
    suppress_message STA 1111
  } else {
    suppress_msg 1212 1111 198
  }
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }

  # Netlists
  # OpenROAD keeps the tile instances only with -hier, and then names each
  # copy of the module after its instance.
  read_verilog $tile_netlist
  read_verilog $top_netlist
  if {$openroad} {
    link_design -hier dpe
  } elseif {![link_design dpe]} {
    error "link_design dpe failed"
  }

  set tiles {}
  foreach cell [get_cells -quiet -filter "ref_name =~ dpe_tile*" *] {
    if {[get_property $cell is_hierarchical]} {
      lappend tiles [get_full_name $cell]
    }
  }
  set tiles [lsort $tiles]
  if {[llength $tiles] != 16} {
    error "[llength $tiles] instances of dpe_tile in $top_netlist, expected 16"
  }

  # Black boxes
  # Only physical cells may lack a Liberty view. Anything else, such as a tile
  # whose netlist was not read, would leave its paths untimed.
  set leaf_cells 0
  set physical 0
  set unknown {}
  foreach cell [sta::network_leaf_instances] {
    incr leaf_cells
    if {[$cell liberty_cell] ne "NULL"} continue
    set name [[$cell cell] name]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      incr physical
    } else {
      dict incr unknown $name
    }
  }
  if {[dict size $unknown]} {
    error "cells without a Liberty view at $corner: $unknown"
  }

  # Clock gates
  # With SE held at 1, as the shift SDC does through scan_en, OpenSTA drops
  # the ICG's CLK to GCLK rising arc, which leaves every gated flop without a
  # clock. So the gates' SE pins are held at 0 while the SDC is read, and
  # afterwards only where scan_en is held at 1. ENA stays free, so the gates
  # pass the clock either way, and every scan flop still sees scan_en.
  set gate_pins [get_pins -quiet -filter "lib_pin_name == SE" \
    -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]]
  if {[llength $gate_pins]} {
    set_case_analysis 0 $gate_pins
  }

  # Constraints on the built tree
  set ::clock_tree_built 1
  read_sdc $sdc

  set scan_enable [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
  if {$scan_enable ne "1" && [llength $gate_pins]} {
    unset_case_analysis $gate_pins
  }

  # Parasitics, after the SDC's loads
  if {$top_spef ne "none"} {
    read_spef $top_spef
  }
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }

  # Annotation
  # A driver whose net has no load has no wire to extract, so it is left out
  # of the counts, which are of drivers without parasitics or with only part
  # of their loads in the network.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set counts {unannotated 0 partially_annotated 0}
  set examples {}
  set unloaded 0
  set kind ""
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
      set kind unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      set kind partially_annotated
    } elseif {$line eq ""} {
      continue
    } elseif {$kind eq ""} {
      error "report_parasitic_annotation: unparsed line $line"
    } elseif {[flat_driver_has_loads $line]} {
      dict incr counts $kind
      if {[llength $examples] < 10} {
        lappend examples $line
      }
    } else {
      incr unloaded
    }
  }
  if {$kind ne "partially_annotated"} {
    error "report_parasitic_annotation gave no counts: [string range $report 0 400]"
  }

  set top_spef_nets 0
  if {$top_spef ne "none"} {
    set top_spef_nets [exec grep -c {^\*D_NET} $top_spef]
  }
  return [dict create corner $corner mode $mode sdc $sdc scan_enable $scan_enable \
    top_netlist $top_netlist tile_netlist $tile_netlist top_spef $top_spef tile_spef $tile_spef \
    tiles $tiles leaf_cells $leaf_cells physical_cells $physical gate_pins [llength $gate_pins] \
    top_nets [llength [get_nets *]] tile_nets [llength [get_nets [lindex $tiles 0]/*]] \
    top_spef_nets $top_spef_nets tile_spef_nets [exec grep -c {^\*D_NET} $tile_spef] \
    unannotated [dict get $counts unannotated] partially_annotated [dict get $counts partially_annotated] \
    unannotated_examples $examples unloaded_drivers $unloaded]
}

# Session summary
# A check sets ::check_label, ::out, ::start and ::estimate, collects notes
# and failures, and ends with finish, which writes OUT/summary.txt and exits
# non-zero on any failure.
proc note {text} {
  lappend ::lines $text
  puts $text
}

proc fail {text} {
  lappend ::failures $text
  note "FAIL: $text"
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

proc finish {} {
  note "session time [elapsed]"
  if {$::estimate} {
    lappend ::failures "estimate, not a result"
  }
  if {[llength $::failures]} {
    note "$::check_label: FAIL ([join $::failures {; }])"
  } else {
    note "$::check_label: PASS"
  }
  set file [open $::out/summary.txt w]
  puts $file [join $::lines "\n"]
  close $file
  flush stdout
  exit [expr {[llength $::failures] > 0}]
}
