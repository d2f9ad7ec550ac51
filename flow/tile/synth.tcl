# dpe_tile synthesis

yosys -import
source [file join [file dirname [info script]] .. common platform.tcl]

set design $::env(DESIGN_NAME)
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports

# Kit cells as black boxes, so the clock gates named in the RTL stay as they are
set slow_libs [liberty_files SS]
foreach lib $slow_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Registers stay as written
# Yosys would otherwise merge the per-lane copies of the bank select back into
# one flop with a fanout of 576. The keep goes on single-bit flops, because
# the bits of one multi-bit register are merged whatever its attributes.
yosys proc
simplemap t:\$*dff*
setattr -set keep 1 t:\$_*DFF*

# Generic synthesis
# The internal ABC run and the kit's adder map are both left out. The final
# mapping below then sees every adder as plain gates and maps them for delay,
# which at this size closes far better than FAx1 and HAxp5 chains.
synth -flatten -top $design -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Cells take the names of the wires they drive, so registers keep their RTL names
yosys rename -wire

# Flops
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

# Logic
set constraints_file $build_dir/abc.constr
set channel [open $constraints_file w]
puts $channel "set_driving_cell [lindex $buffer_cell 0]"
puts $channel "set_load 3.898"
close $channel

set liberty_args {}
foreach lib $slow_libs {
    lappend liberty_args -liberty $lib
}

# Delay-oriented mapping against the clock period (ABC puts "-D ps" for {D}),
# then ABC's own buffering
# and sizing. ABC sees no wires, so the placed paths come out longer.
set abc_steps {
    strash
    dch
    {map {D} -B 0.9}
    topo
    {stime -c}
    {buffer -c}
    {upsize -c {D}}
    {dnsize -c {D}}
    {stime -p}
}
set abc_script +[string map {" " ,} [join $abc_steps ";"]]
abc -script $abc_script -D $::env(ABC_DELAY_PS) -constr $constraints_file \
    {*}$liberty_args {*}$dont_use_args

# Clean-up, ties and feed-through buffers
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf {*}$buffer_cell
opt_clean -purge

# Reports
tee -o $build_dir/reports/1_synth_check.txt check -assert -mapped
tee -o $build_dir/reports/1_synth_stat.txt stat {*}$liberty_args

write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.tmp.v
