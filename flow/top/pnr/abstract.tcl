# Slice abstract and timing view

source flow/top/pnr/read_views.tcl
set start [clock seconds]
set corner $::env(CORNER)

# load one corner only, so that the view carries that corner's delays alone
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
if {$level eq "aps_top"} {
    read_liberty [file dirname $::env(SLICE_LIB)]/aps_slice_$corner.lib
}
set source_stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "3_place"}]
read_db $level_dir/$source_stage.odb

# leave clk undriven in the SDC, so that the view's arcs hold no clock driver delay
set ::write_timing_view 1
set ::clock_tree_built [expr {[string index $source_stage 0] >= 4}]
read_sdc $::env(VIEW_SDC)
source $platform_dir/setRC.tcl

# propagate the built tree on extracted parasitics; a placed database has only its unbuffered clk net
set spef $level_dir/$source_stage.spef
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $level_dir/${level}_$corner.lib
puts "Wrote $level_dir/${level}_$corner.lib from $source_stage"

# write the abstract once, from the slow-corner session; make cuts its pins free afterwards
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/${level}_bloated.lef
    puts "Wrote $level_dir/${level}_bloated.lef"
}
puts [format "Timing view done in %d s" [expr {[clock seconds] - $start}]]
