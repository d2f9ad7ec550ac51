# Tile array, strips, channels, rows, pins, taps and power grid
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TOP_BUILD)/2_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set tile [$db findMaster dpe_tile]
set tile_width [$tile getWidth]
set tile_height [$tile getHeight]

# Tiles on the placement grid and on the routing tracks
# A tile's pins sit on its own tracks, so each tile corner must fall on the
# top's tracks as well as on the sites and rows: the detailed router found no
# access point for a pin 1 um above the corner of every tile that was only on
# the placement grid (DRT-0073). That makes the grid 0.432 um across (sites
# and M5 tracks) and 2.16 um up (rows and M4 tracks), and the pitch leaves
# channels of at most TOP_CHANNEL on it.
proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}
set tech [$db getTech]
set grid_x [lcm $site_dbu [[$tech findLayer M5] getPitch]]
set grid_y [lcm $row_dbu [[$tech findLayer M4] getPitch]]
set pitch_x [expr {($tile_width + round($::env(TOP_CHANNEL) * $dbu)) / $grid_x * $grid_x}]
set pitch_y [expr {($tile_height + round($::env(TOP_CHANNEL) * $dbu)) / $grid_y * $grid_y}]
set west [expr {round($::env(TOP_WEST_STRIP) * $dbu / double($grid_x)) * $grid_x}]
set south [expr {round($::env(TOP_SOUTH_STRIP) * $dbu / double($grid_y)) * $grid_y}]
set array_east [expr {$west + 3 * $pitch_x + $tile_width}]
set array_north [expr {$south + 3 * $pitch_y + $tile_height}]
set die_width [expr {int(ceil(double($array_east + $::env(TOP_EAST_STRIP) * $dbu) / $site_dbu)) * $site_dbu}]

# Rows stop two row heights inside the die, because pdngen drops the vias of a rail that lies
# on the die edge, and the north tile row keeps the same margin
set margin [expr {2 * $row_dbu}]
set die_height [expr {$array_north + $margin}]

set die_um [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
set core_um [list [expr {double($margin) / $dbu}] [expr {double($margin) / $dbu}] \
  [expr {double($die_width - $margin) / $dbu}] [expr {double($die_height - $margin) / $dbu}]]
initialize_floorplan -die_area $die_um -core_area $core_um -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Tiles, x west to east and y south to north, all R0
for {set y 0} {$y < 4} {incr y} {
  for {set x 0} {$x < 4} {incr x} {
    set inst [$block findInst u_tile_x${x}y${y}]
    $inst setOrient R0
    $inst setLocation [expr {$west + $x * $pitch_x}] [expr {$south + $y * $pitch_y}]
    $inst setPlacementStatus FIRM
  }
}

# Vertical channels carry wires and one column of repeaters
# Each tile row's buses reach their tiles' west pins through the vertical
# channels, and with no cells there the repeaters that the tiles' 320 ps input
# slew limit asks for were legalised into the horizontal channels, up to 80 um
# from their pins, and 110 tile pins still missed the limit after placement
# (top route 9, first placement). So the middle of each vertical channel keeps
# a column of short rows, TOP_REPEATER_COLUMN wide, each with a tap at its
# start (below). The rest of the channel is a hard keep-out, reaching past the
# tiles by the row halo, where cut rows would be just as short. The column
# itself is a soft keep-out: the global placer leaves it to the repair
# buffers, which the detailed placer may legalise into it.
set halo $::env(TOP_ROW_HALO)
set halo_dbu [expr {round($halo * $dbu)}]
set column_dbu [expr {round($::env(TOP_REPEATER_COLUMN) * $dbu / double($site_dbu)) * $site_dbu}]
set channels {}
for {set y 0} {$y < 4} {incr y} {
  for {set x 0} {$x < 3} {incr x} {
    set left [expr {$west + $x * $pitch_x + $tile_width}]
    set bottom [expr {$south + $y * $pitch_y - $halo_dbu}]
    set right [expr {$west + ($x + 1) * $pitch_x}]
    set top [expr {$south + $y * $pitch_y + $tile_height + $halo_dbu}]
    set column_left [expr {$left + ($right - $left - $column_dbu) / 2 / $site_dbu * $site_dbu}]
    set column_right [expr {$column_left + $column_dbu}]
    odb::dbBlockage_create $block $left $bottom $column_left $top
    odb::dbBlockage_create $block $column_right $bottom $right $top
    [odb::dbBlockage_create $block $column_left $bottom $column_right $top] setSoft
    lappend channels [list $left $bottom $right $top $column_left $column_right]
  }
}

cut_rows -halo_width_x $halo -halo_width_y $halo
set column_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign $channel left bottom right top column_left column_right
    if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      set orient [$row getOrient]
      set row_y [$box yMin]
      odb::dbRow_destroy $row
      # Only whole rows inside the channel become column rows
      if {$row_y >= $bottom + $halo_dbu && $row_y + $row_dbu <= $top - $halo_dbu} {
        odb::dbRow_create $block REPEATER_COLUMN_$column_rows $site $column_left $row_y $orient \
          HORIZONTAL [expr {$column_dbu / $site_dbu}] $site_dbu
        incr column_rows
      }
      break
    }
  }
}
puts "repeater column rows: $column_rows"

# Taps
tapcell -distance $::env(TOP_TAP_DISTANCE) -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# The stock tap placement skips rows shorter than TOP_MIN_ROW; each of those gets a tap at its start
set tap_master [$db findMaster $tap_cell]
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] >= $::env(TOP_MIN_ROW) * $dbu} {
    continue
  }
  set tapped 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master && [[$inst getBBox] yMin] == [$box yMin]
        && [[$inst getBBox] xMin] >= [$box xMin] && [[$inst getBBox] xMax] <= [$box xMax]} {
      set tapped 1
      break
    }
  }
  if {!$tapped} {
    set tap [odb::dbInst_create $block $tap_master TAP_SHORT_ROW_$short_rows]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
    incr short_rows
  }
}
puts "short rows tapped here: $short_rows"

# Pins: streams west, results east, clocks, resets, APB and scan south with clk in the middle
# M5 tracks start at 12 nm with a 48 nm pitch
set clk_x [expr {($die_width / 2 - 12) / 48 * 48 + 12}]
place_pin -pin_name clk -layer M5 -location [list [expr {double($clk_x) / $dbu}] 0] -pin_size {0.024 0.2} -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {act_* wgt_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {res_*}] -region right:*
set_io_pin_constraint -pin_names [get_ports {pclk rst_n presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_*}] -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

source [file join [file dirname [info script]] pdn.tcl]

set report [open $::env(TOP_BUILD)/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, aspect %.3f" [lindex $die_um 2] [lindex $die_um 3] [expr {[lindex $die_um 2] / [lindex $die_um 3]}]]
puts $report [format "tile %.3f x %.3f um, pitch %.3f x %.3f um" [expr {double($tile_width) / $dbu}] [expr {double($tile_height) / $dbu}] [expr {double($pitch_x) / $dbu}] [expr {double($pitch_y) / $dbu}]]
puts $report [format "vertical channels %.3f um, horizontal channels %.3f um" [expr {double($pitch_x - $tile_width) / $dbu}] [expr {double($pitch_y - $tile_height) / $dbu}]]
puts $report [format "repeater columns %.3f um in the vertical channels, %d rows" [expr {double($column_dbu) / $dbu}] $column_rows]
puts $report [format "west strip %.3f um, east strip %.3f um, south strip %.3f um, north edge %.3f um" [expr {double($west) / $dbu}] [expr {double($die_width - $array_east) / $dbu}] [expr {double($south) / $dbu}] [expr {double($die_height - $array_north) / $dbu}]]
close $report

write_db $::env(TOP_BUILD)/3_floorplan.odb
