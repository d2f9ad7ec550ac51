# Kit settings, and slow and fast corners with the tile views
source [file join [file dirname [info script]] .. common platform.tcl]
source $platform_dir/liberty_suppressions.tcl

# The kit's fast RVT SIMPLE library lacks a few arcs of the slow one (XOR, XNOR, HA)
suppress_message STA 1111

# A timing view is written with its one corner alone
if {[info exists ::env(TOP_VIEW_CORNER)]} {
  set corner $::env(TOP_VIEW_CORNER)
  set tile_lib [dict get {SS TOP_TILE_LIB_SLOW TT TOP_TILE_LIB_TYPICAL FF TOP_TILE_LIB_FAST} $corner]
  foreach lib [concat [liberty_files $corner] $::env($tile_lib)] {
    read_liberty $lib
  }
} else {
  define_corners slow fast
  foreach lib [concat [liberty_files SS] $::env(TOP_TILE_LIB_SLOW)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [liberty_files FF] $::env(TOP_TILE_LIB_FAST)] {
    read_liberty -corner fast $lib
  }
}
