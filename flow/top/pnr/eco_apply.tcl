# Timing ECO, swaps

source flow/top/pnr/read_views.tcl
source flow/top/pnr/corners.tcl
set start [clock seconds]
read_corners {SS FF}
read_db $level_dir/6_final_pre_eco.odb
set block [ord::get_db_block]
set reports $level_dir/reports

# Swap each chosen cell, and check that the nets on it keep their wires
set swap_file [open $level_dir/6_eco_swaps.txt]
set swaps [split [string trim [read $swap_file]] "\n"]
close $swap_file
set swapped 0
foreach swap $swaps {
    lassign $swap name old_master new_master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old_master} {
        error "swap of $name from $old_master does not match the database"
    }
    replace_cell $name $new_master
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            error "net [$net getName] on $name lost its wires in the swap"
        }
    }
    puts "Swapped $name: $old_master -> $new_master"
    incr swapped
}
puts "Swapped $swapped cells"

# Write the netlist, DEF and database under the final stage's names, the database last
write_def $level_dir/6_final.def
set filler_cells {}
foreach cell [lsearch -all -inline -glob $fill_cells FILLER*] {
    foreach suffix {R L SL} {
        lappend filler_cells [regsub {_R$} $cell _$suffix]
    }
}
set physical_cells [concat $tap_cell $filler_cells]
write_verilog -remove_cells $physical_cells $level_dir/6_final.v
write_db $level_dir/6_final.odb
puts [format "ECO database written at %d s" [expr {[clock seconds] - $start}]]

# Extract the patched layout and time each corner on it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/6_final.spef
read_spef -corner SS $level_dir/6_final.spef
read_spef -corner FF $level_dir/6_final.spef

# Read the SDC on the extracted wires, so that its port budgets take the same register as sign-off
read_flow_sdc 1
restore_timing_setup
report_corner_slack 6_eco

# Report timing and design rules after the ECO
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 > $reports/6_eco_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 > $reports/6_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_drv.rpt
report_design_area
puts [format "ECO stage done in %d s" [expr {[clock seconds] - $start}]]
