# Top synthesis, with the tile as a black box from its Liberty view
yosys -import
source [file join [file dirname [info script]] .. common platform.tcl]

set build $::env(TOP_BUILD)
file mkdir $build/reports
set liberty_files [liberty_files SS]

foreach lib $liberty_files {
  read_liberty -lib $lib
}
read_liberty -lib $::env(TOP_TILE_LIB_SLOW)

read_slang --top dpe {*}$::env(TOP_RTL)
hierarchy -check -top dpe

# Assertions serve simulation only
chformal -remove

yosys proc
flatten

# Equal registers in the RTL are deliberate copies, one for each tile row or side of the die,
# so flops are split to single bits early and kept apart instead of merged
simplemap {t:$dff}
setattr -set keep 1 {t:$_DFF_*}

synth -top dpe -run coarse:fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# Flops map to DFFHQNx1 alone, which the scan stage swaps for SDFHx1
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set liberty_args {}
foreach lib $liberty_files {
  lappend liberty_args -liberty $lib
}

# Flops keep the names of the registers they hold
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
abc {*}$liberty_args {*}$dont_use_args -D $::env(TOP_CLOCK_PERIOD)
opt_clean -purge

# Constants and feedthroughs as cells, so the netlist has no assign. Ports stay
# buses, as in the RTL, so that the bench and the chip bind the netlist by name.
setundef -zero
splitnets
hilomap -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell
opt_clean -purge

check -assert
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Cell count against the estimate
set stat_file [open $build/reports/synth_stat.txt]
regexp {\n\s+(\d+)\s+\S+\s+cells\n} [read $stat_file] -> cells
close $stat_file
set summary "cells $cells estimate $::env(TOP_CELL_ESTIMATE) ratio [format %.2f [expr {double($cells) / $::env(TOP_CELL_ESTIMATE)}]]"
puts $summary
set summary_file [open $build/reports/synth_cells.txt w]
puts $summary_file $summary
close $summary_file
