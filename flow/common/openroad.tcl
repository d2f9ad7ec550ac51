# Helpers for the OpenROAD stages

source [file join [file dirname [info script]] platform.tcl]

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir $::env(BUILD_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir

proc read_liberty_corners {corners} {
    source $::platform_dir/liberty_suppressions.tcl
    if {![llength $corners]} return
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [liberty_files $corner] { read_liberty -corner $corner $lib }
        }
    } else {
        foreach lib [liberty_files [lindex $corners 0]] { read_liberty $lib }
    }
}

proc read_platform_lefs {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
}

proc load_stage {name corners} {
    read_db $::build_dir/$name.odb
    read_liberty_corners $corners
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}

# Wire parasitics and routing layers
# The platform estimates clock wires at 51 ohm/um, while the clock will run
# on M5 at 19 ohm/um, so the clock takes M5's figures.
proc set_layer_settings {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::max_clock_layer
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer \
        -clock $::min_clock_layer-$::max_clock_layer
}

# Strict object queries
# A get_* pattern that finds nothing stops the session, so a constraint can
# never silently match nothing, even beside patterns that do match. A query
# with -quiet may still come back empty.
proc strict_query {command args} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects}} {
            lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-quiet" ni $options} {
        foreach pattern $patterns {
            if {![llength [::lenient_$command {*}$options -quiet $pattern]]} {
                error "$command $pattern matches nothing"
            }
        }
    }
    return [::lenient_$command {*}$args]
}

proc make_queries_strict {} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::lenient_$command] ne ""} continue
        rename ::$command ::lenient_$command
        interp alias {} ::$command {} strict_query $command
    }
}

proc read_constraints {mode} {
    set ::MODE $mode
    make_queries_strict
    if {[info exists ::env(SDC_FILE)]} {
        read_sdc $::env(SDC_FILE)
    } else {
        read_sdc $::flow_root/constraints/$::env(DESIGN_NAME).sdc
    }
}

# Unconstrained endpoints
proc check_constraints {report} {
    check_setup -verbose > $report
    set text [string trim [read_file $report]]
    if {$text ne ""} {
        puts $text
        error "check_setup found problems in mode $::MODE, see $report"
    }
    puts "check_setup: clean in mode $::MODE"
}

# Supply connections
proc check_supply_pins {} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        puts "Supply pins without a supply net: [llength $open]"
        foreach pin [lrange $open 0 19] { puts "  $pin" }
        error "unconnected supply pins"
    }
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![llength [$net getBTerms]]} {
            error "supply net $name has no block pin"
        }
    }
    puts "Supply pins: every instance is on VDD and VSS"
}

# Placement legality
proc check_legal_placement {report} {
    if {[catch {check_placement -verbose -report_file_name $report} result]} {
        error "check_placement: $result"
    }
    if {$result ne "" && $result > 0} {
        error "check_placement: $result violations, see $report"
    }
    puts "check_placement: legal"
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}
