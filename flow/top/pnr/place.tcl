# Placement

source flow/top/pnr/read_views.tcl
set start [clock seconds]
read_slow_corner
read_db $level_dir/2_floorplan.odb

# Time at the slow corner with the SDC's derates and uncertainty. The top reads it with
# scan_en and test_mode free, so that buffer_ports and repair_design give them a buffer
# tree. The SDC holds them at 0, and both commands leave a constant net alone.
if {$level eq "aps_top"} {
    source flow/top/pnr/corners.tcl
    read_flow_sdc 0
} else {
    read_sdc $::env(SDC)
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# route partitions on M2 to M5 and the top on M2 to M7
set top_layer [expr {$level eq "aps_slice" ? "M5" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
odb::dbStringProperty_create [ord::get_db_block] routing_layers M2-$top_layer

# buffer every port that switches
buffer_ports

# Keep the rebuffering of timing-driven placement off the top's scan_en net, on which
# it stops (RSZ-2008) for its 3,900 loads. repair_design builds its tree later.
set scan_enable_nets {}
if {$level eq "aps_top"} {
    foreach port_load [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms] {
        foreach pin [[$port_load getInst] getITerms] {
            if {[$pin isOutputSignal]} {
                lappend scan_enable_nets [$pin getNet]
            }
        }
    }
}
foreach net $scan_enable_nets {
    $net setDoNotTouch 1
}

# hold the slice chains' pipeline registers beside their scan ports
set pipeline_registers {}
if {$level eq "aps_top"} {
    source flow/top/scan/pipeline_registers.tcl
    set pipeline_registers [place_pipeline_registers]
}

# place timing-driven at a density a few points above the floorplan's utilization
set place_density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.60}]
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
puts [format "Global placement done at %d s" [expr {[clock seconds] - $start}]]
foreach inst $pipeline_registers {
    $inst setPlacementStatus PLACED
}
foreach net $scan_enable_nets {
    $net setDoNotTouch 0
}

# At the top, give each constant load a tie cell of its own beside it, so that no constant net
# spans the die, and move the cells that make a net cross the slices' band (flow/top/pnr/strips.tcl).
if {$level eq "aps_top"} {
    repair_tie_fanout -separation 1 $tie_hi_cell/H
    repair_tie_fanout -separation 1 $tie_lo_cell/L
    source flow/top/pnr/strips.tcl
    keep_nets_off_band
}

# add spares among the placed cells, then stitch the chains through them
source flow/top/pnr/spares.tcl
source flow/top/scan/stitch_chains.tcl
puts [format "Spares and chains done at %d s" [expr {[clock seconds] - $start}]]

# repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
puts [format "Repair done at %d s" [expr {[clock seconds] - $start}]]

# Drop the partial blockages before legalizing. The detailed placer takes every
# blockage as hard, whatever its density, and fails on the cells that global
# placement was allowed to leave inside.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
set_placement_padding -global -left 0 -right 0

# Let a cell move twice as far as the default to find a site. The sixth SRAM takes rows from the
# column, and the first legalization left one repair buffer beside the report ports unplaced.
set legalize_window {1000 200}
detailed_placement -max_displacement $legalize_window
# the repair's buffers, legalized out of the band, can land in either strip
if {$level eq "aps_top"} {
    for {set round 1} {$round <= 3 && [keep_nets_off_band] > 0} {incr round} {
        detailed_placement -max_displacement $legalize_window
    }
}
optimize_mirroring
check_placement -verbose

# report slack, area and design rules at the slow corner, in functional mode
if {$level eq "aps_top"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
estimate_parasitics -placement
set reports $level_dir/reports
report_worst_slack -max > $reports/3_place_wns.rpt
report_tns >> $reports/3_place_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 > $reports/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.rpt
report_design_area > $reports/3_place_area.rpt
puts "Placed WNS and TNS at SS:"
report_worst_slack -max
report_tns
report_design_area

write_db $level_dir/3_place.odb
write_def $level_dir/3_place.def
puts [format "Placement written at %d s" [expr {[clock seconds] - $start}]]

# estimate congestion by global route, kept out of the database
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
puts [format "Placement done in %d s" [expr {[clock seconds] - $start}]]
