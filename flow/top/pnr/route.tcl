# Routing

source flow/top/pnr/read_views.tcl
source flow/top/pnr/corners.tcl
set start [clock seconds]
read_corners {SS FF}
read_db $level_dir/4_cts.odb

# Estimate wires before the SDC, whose port budgets take the register nearest the mean clock
# arrival when they are read. Read without wires, that register was tens of ps off the mean,
# and hold at the slice's input ports passed here and failed at sign-off.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_flow_sdc 1
set routing_layers [restore_timing_setup]
set_dont_use $dont_use_cells
set reports $level_dir/reports

# Route globally with the placement stage's layer adjustment
set_global_routing_layer_adjustment $routing_layers 0.25
pin_access

# The top's estimate leaves a few dozen overflowing edges after 50 rounds (26 min).
# Ten rounds are kept there and the rest is left to the detailed router, whose markers are counted below.
set congestion_options {}
if {$level eq "aps_top"} {
    set congestion_options {-congestion_iterations 10 -allow_congestion}
}
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose {*}$congestion_options
estimate_parasitics -global_routing
report_corner_slack 5_global_route
puts [format "Global route done at %d s" [expr {[clock seconds] - $start}]]

# Repair design rules and timing on global-route parasitics, rerouting the moved nets.
# The top's global route keeps a few dozen overflowing edges, and an incremental route then
# refuses to start (GRT-0232), so the top routes globally again from scratch after its repair.
set incremental [expr {$level ne "aps_top"}]
if {$incremental} {
    global_route -start_incremental
}

# Keep a tenth of the slew and load limits in hand, because the detailed routes of long nets
# come out longer than the global ones (a scan-enable branch at 80 um missed by 9 ps). The top
# keeps a quarter of the slew limit, and no wire over 150 um: with a tenth, three of its broadcast
# buffers, each driving 210 um to three slices, came out at up to 341 ps against 320 ps in
# sign-off's extraction, and with a quarter a BUFx6f driving 205 um still reached 333 ps.
if {$level eq "aps_top"} {
    repair_design -slew_margin 25 -cap_margin 10 -max_wire_length 150
} else {
    repair_design -slew_margin 10 -cap_margin 10
}
if {$level eq "aps_top"} {
    # The top's own logic misses setup by hundreds of ps after the tree, so only the worst fifth of
    # the endpoints is repaired here, and hold repair stops at a twentieth of the cells (RSZ-0060).
    repair_timing -setup -setup_margin 5 -repair_tns 20 -verbose
    if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 5 -verbose} message]} {
        puts "Hold repair stopped: $message"
    }
} else {
    repair_timing -setup -setup_margin 5 -verbose
    repair_timing -hold -hold_margin 10 -verbose
}
buffer_hold_endpoints route -global_routing
detailed_placement
# At the top, the legalizer moves repair buffers out of the slices' band into either strip, and a
# buffer in the south strip on a net to the north side leaves a 156 um stretch over the band that
# nothing can split (flow/top/pnr/strips.tcl). Such cells move across, and the moved nets are repaired
# again at the placement estimate, up to three rounds.
if {$level eq "aps_top"} {
    source flow/top/pnr/strips.tcl
    for {set round 1} {$round <= 3 && [keep_nets_off_band] > 0} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        repair_design -slew_margin 25 -cap_margin 10 -max_wire_length 150
        detailed_placement
    }
}
if {$incremental} {
    global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
} else {
    global_route -congestion_report_file $reports/5_route_congestion_repair.rpt {*}$congestion_options
}
estimate_parasitics -global_routing
report_corner_slack 5_global_route_repair
puts [format "Repair done at %d s" [expr {[clock seconds] - $start}]]

# Route in detail
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $level_dir/5_route_maze.log -verbose 1
set drc_count 0
if {[file exists $reports/5_route_drc.rpt]} {
    set drc_report [open $reports/5_route_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $drc_report]]
    close $drc_report
}
puts "Routing violations: $drc_count"
if {![design_is_routed]} {
    error "unrouted nets remain after detailed routing"
}
puts [format "Detailed route done at %d s" [expr {[clock seconds] - $start}]]

# Report on placement estimates; extracted figures come from the final stage
estimate_parasitics -placement
report_corner_slack 5_route
report_design_area

write_db $level_dir/5_route.odb
puts [format "Routing done in %d s" [expr {[clock seconds] - $start}]]
