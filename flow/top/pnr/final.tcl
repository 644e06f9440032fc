# Fill and final database

source flow/top/pnr/read_views.tcl
source flow/top/pnr/corners.tcl
set start [clock seconds]
read_corners {SS FF}
read_db $level_dir/5_route.odb
set reports $level_dir/reports

# Fill every row with filler cells of each threshold flavour, since the placer fills a gap only with its neighbours' implant.
# Decaps are left out, because their M1 can break spacing to routed wires.
set filler_cells {}
foreach cell [lsearch -all -inline -glob $fill_cells FILLER*] {
    foreach suffix {R L SL} {
        lappend filler_cells [regsub {_R$} $cell _$suffix]
    }
}
filler_placement $filler_cells
check_placement -verbose

# Tie the supply pins of every cell, spares too. global_connect skips dont_touch cells, so their flag is lifted around it.
set untouchable {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend untouchable $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}

# Write the database, DEF and netlist before extraction, which drops the router's patches
# Rename every net that shares its name with a cell, which a Verilog netlist cannot hold.
# The top's tree stage names its trunk and balancing buffers and their nets alike.
set cell_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set cell_names [$inst getName] 1
}
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $cell_names [$net getName]]} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "Renamed $renamed nets named like a cell"

write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
set physical_cells [concat $tap_cell $filler_cells]
write_verilog -remove_cells $physical_cells $level_dir/6_final.v
puts [format "Final database written at %d s" [expr {[clock seconds] - $start}]]

# Extract with the platform's rules and time each corner on the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/6_final.spef
read_spef -corner SS $level_dir/6_final.spef
read_spef -corner FF $level_dir/6_final.spef

# Read the SDC on the extracted wires, so that its port budgets take the same register as sign-off
set ::clock_tree_built 1
read_sdc $::env(SDC)
restore_timing_setup
report_corner_slack 6_final

# Report timing, design rules, skew and area at the final stage
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 > $reports/6_final_hold.rpt
report_clock_skew -setup > $reports/6_final_skew.rpt
report_clock_skew -hold >> $reports/6_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt
report_design_area > $reports/6_final_area.rpt
report_design_area
puts [format "Final stage done in %d s" [expr {[clock seconds] - $start}]]
