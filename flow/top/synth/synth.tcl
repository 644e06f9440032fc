# Synthesis of the top
# It is the slice's synthesis with one change: the queue-level smoother is mapped by ABC
# in a run of its own and flattened after. In a flat run ABC mapped the smoother's threshold
# add as a ripple carry of ten MAJ cells, 747 ps at SS without wires, and the top placed at
# -47.3 ps. Mapped alone, the smoother's worst path at synthesis is 658 ps
# (runs/2026-12-26-revision-c-placed-timing.rst).

yosys -import
source flow/platform.tcl

set level $::env(LEVEL)
set result_dir $::env(RESULT_DIR)
set start_time [clock seconds]
file mkdir $result_dir

# Read every flavour as cells, for the wrappers' ICG and for the report
set all_libs [corner_libs SS]
read_liberty -lib -setattr liberty_cell {*}$all_libs {*}$macro_libs

# Read the RTL, with the hardened slices as black boxes at the top
set slang_args [list -D SYNTHESIS --top $level --ignore-assertions -j $::env(THREADS)]
foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
# keep the modules' hierarchy, so that the smoother can be mapped apart
lappend slang_args --keep-hierarchy
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# Drop initial values, which the kit's flops cannot hold
setattr -unset init

# Flatten all but the smoother, and run the coarse and fine passes
select -assert-any aps_queue_level*
setattr -mod -set keep_hierarchy 1 aps_queue_level*
synth -flatten -top $level -run :fine
synth -top $level -run fine: -noabc
chformal -remove
delete t:\$print
opt -purge

# Name every flop after its register bit
splitnets
yosys rename -wire
puts "synth: flops named after their registers"

# Map flops to DFFHQN, since DFFHQx4 has no scan twin
set flop_lib [lsearch -inline [corner_libs SS [lindex $synth_flavours 0]] *_SEQ_*]
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Map logic at the slow corner, with no adder map. The ABC script is chosen per
# level, from its timing and size at synthesis. The kit flow's area script maps
# by delay and suits the slice's adders (+62 ps where the speed script gave
# -77 ps); on the top's smoother compares it gave -134 ps and 41,659 cells where
# the speed script gave +100 ps and 31,928 cells.
set liberty_args {}
foreach lib [corner_libs SS $synth_flavours] {
    lappend liberty_args -liberty $lib
}
set constraint_file $result_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load_ff"
close $channel
abc -script $::env(FLOW_HOME)/scripts/$::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args \
    -constr $constraint_file -D $::env(CLOCK_PERIOD_PS)
puts "synth: logic mapped"

# Flatten the smoother into the top; its flops keep their names under u_queue_level
setattr -mod -unset keep_hierarchy aps_queue_level*
flatten
puts "synth: smoother mapped apart and flattened"

# Tie constants and buffer feed-throughs
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
insbuf -buf $min_buffer_cell A Y

# Check and write the netlist
tee -o $result_dir/1_synth.check check
check -assert -mapped
set stat_libs {}
foreach lib [concat $all_libs $macro_libs] {
    lappend stat_libs -liberty $lib
}
tee -q -o $result_dir/1_synth.yosys_stat stat {*}$stat_libs
write_verilog -noexpr -nohex -nodec -noattr $result_dir/1_synth.v

puts "synth: $level written in [expr {[clock seconds] - $start_time}] s"
