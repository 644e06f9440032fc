# Clock tree

source flow/top/pnr/read_views.tcl
source flow/top/pnr/corners.tcl
set start [clock seconds]
read_corners {SS FF}
read_db $level_dir/3_place.odb
read_flow_sdc 0
set routing_layers [restore_timing_setup]
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Buffer scan_en at its port and repair its fanout, which placement left alone while the SDC held it at 0
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {[llength [$scan_enable_net getITerms]] > 1} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$scan_enable_net getName] -buffer_name scan_en_port_buffer
}

# Split a list of sink pins at the median of the wider side of their box, until each
# group has at most group_size pins and spans at most max_span um
proc split_sinks {points group_size max_span} {
    set count [llength $points]
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set width [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0]}]]
    set height [ord::dbu_to_microns [expr {[lindex $ys end] - [lindex $ys 0]}]]
    if {$count <= $group_size && ($count < 16 || max($width, $height) <= $max_span)} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {$count / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $group_size $max_span] \
        [split_sinks [lrange $sorted $half end] $group_size $max_span]]
}

# Copy each large clock gate for every group of its flops, placed at the group's centre.
# The smoother's gates drive 384 and 512 flops across the column and the south strip,
# and their deep subtrees set the latency that the tree builder padded every branch to.
if {$level eq "aps_top"} {
    set gate_count 0
    set copy_count 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        set gated_net [[$gate findITerm GCLK] getNet]
        set points {}
        foreach iterm [$gated_net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend points [list $iterm $x $y]
            }
        }
        set groups [split_sinks $points 48 60]
        if {[llength $groups] == 1} {
            continue
        }
        incr gate_count

        # keep the original gate on the group nearest to it
        lassign [$gate getLocation] gate_x gate_y
        set nearest -1
        set nearest_distance -1
        set centres {}
        foreach group $groups {
            set centre_x [expr {round([::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
            set centre_y [expr {round([::tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
            set distance [expr {abs($centre_x - $gate_x) + abs($centre_y - $gate_y)}]
            if {$nearest_distance < 0 || $distance < $nearest_distance} {
                set nearest [llength $centres]
                set nearest_distance $distance
            }
            lappend centres [list $centre_x $centre_y]
        }

        # copy the gate for every other group, on the same clock, enable and test enable
        foreach group $groups centre $centres index [lsearch -all [lrepeat [llength $groups] x] x] {
            if {$index == $nearest} {
                continue
            }
            set copy_name [$gate getName]_group$index
            set copy [odb::dbInst_create $block [$gate getMaster] $copy_name]
            foreach pin_name {CLK ENA SE} {
                [$copy findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
            }
            set copy_net [odb::dbNet_create $block ${copy_name}_clock]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation {*}$centre
            $copy setPlacementStatus PLACED
            incr copy_count
        }
        puts "  [$gate getName]: [llength $groups] groups of [join [lmap group $groups {llength $group}] {, }] flops"
    }
    puts "Split $gate_count clock gates, $copy_count copies added"
}
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 0 -right 0
detailed_placement

# Take the SRAM clock pins off clk, so that the tree builder puts them on no macro tree of their own
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_cells [[$inst getMaster] getName]] < 0} {
        continue
    }
    foreach pin_name {rclk wclk} {
        set iterm [$inst findITerm $pin_name]
        lappend sram_clock_pins $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}
puts "Took [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins off the tree"

# Place a clock buffer at (x, y) in um on input_net and return the net that it drives
proc add_clock_buffer {name x y input_net {master BUFx16f_ASAP7_75t_L}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $buffer setPlacementStatus PLACED
    return $net
}

# Build the top's trunk by hand, and leave the tree builder only the trees under its taps.
# On its own it put the root between the slices and ran branches through the channels twice.
# The slices' insertion delay falls less from SS to FF than a buffer chain's, so with the slices
# aligned at SS their flops came some 55 ps after the top's registers at FF. The branch to the slice
# pins is built of RVT buffers, whose delay falls by about half from SS to FF, against the LVT
# buffers of the top's own tree. SLVT there aligned the slices too, but its slower fall at FF
# lengthened every register's clock at FF, and with it the variation that hold repair answers.
set slice_feed_buffer BUFx16f_ASAP7_75t_R
set top_trunk_buffer BUFx16f_ASAP7_75t_L
if {$level eq "aps_top"} {
    set units [$block getDbUnitsPerMicron]
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "aps_slice"} {
            lappend slices [list [[$inst getBBox] xMin] $inst]
        }
    }
    set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
    set slice_edges [lmap slice $slices {[$slice getBBox] xMin}]
    set slice_box [[lindex $slices 0] getBBox]
    set slice_middle [expr {([$slice_box yMin] + [$slice_box yMax]) / 2}]
    set die_height [[$block getDieArea] yMax]
    set column_x [expr {[lindex $slice_edges 0] / 2.0 / $units}]
    set north_y [expr {([$slice_box yMax] + $die_height) / 2.0 / $units}]
    set south_y [expr {[$slice_box yMin] / 2.0 / $units}]

    # sort the clock's loads into four bands of the column and the strips north and south of each slice
    set clock_net [[$block findBTerm clk] getNet]
    set regions [dict create]
    foreach iterm [$clock_net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$x < [lindex $slice_edges 0]} {
            set region column[expr {4 * $y / $die_height}]
        } else {
            set side [expr {$y > $slice_middle ? "north" : "south"}]
            set column -1
            foreach edge $slice_edges {
                if {$x > $edge} {
                    incr column
                }
            }
            set region $side$column
        }
        dict lappend regions $region $iterm
        $iterm disconnect
    }

    # root next to the port
    lassign [[[$block findBTerm clk] getBBox] ll] port_x port_y
    set port_y [expr {double($port_y) / $units}]
    set root_net [add_clock_buffer clock_root 1.0 $port_y $clock_net]
    set trunk_nets [list [$root_net getName]]

    # slice chain along the north channel, one buffer above each slice's clock pin
    set slice_net [add_clock_buffer clock_slice_feed $column_x [expr {($port_y + $north_y) / 2}] $root_net $slice_feed_buffer]
    lappend trunk_nets [$slice_net getName]
    foreach slice $slices index {0 1 2 3} {
        set pin [$slice findITerm clk]
        lassign [$pin getAvgXY] found pin_x pin_y
        set slice_net [add_clock_buffer clock_slice_trunk$index [expr {double($pin_x) / $units}] $north_y $slice_net $slice_feed_buffer]
        lappend trunk_nets [$slice_net getName]
        $pin disconnect
        $pin connect $slice_net
    }

    # top trunk in the column, with chains along the north and south strips
    set top_net [add_clock_buffer clock_top_trunk $column_x $port_y $root_net $top_trunk_buffer]
    set south_feed [add_clock_buffer clock_south_feed $column_x [expr {($port_y + $south_y) / 2}] $top_net $top_trunk_buffer]
    lappend trunk_nets [$top_net getName] [$south_feed getName]
    set strip_nets [dict create]
    foreach side {north south} feed [list $top_net $south_feed] strip_y [list $north_y $south_y] {
        set strip_net $feed
        foreach edge $slice_edges index {0 1 2 3} {
            set strip_net [add_clock_buffer clock_${side}_trunk$index [expr {double($edge) / $units}] $strip_y $strip_net $top_trunk_buffer]
            lappend trunk_nets [$strip_net getName]
            dict set strip_nets $side$index $strip_net
        }
    }

    # one tap for each region, at the centre of its loads
    foreach region [lsort [dict keys $regions]] {
        set sinks [dict get $regions $region]
        set feed [expr {[dict exists $strip_nets $region] ? [dict get $strip_nets $region] : $top_net}]
        set sum_x 0
        set sum_y 0
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre_x [expr {$sum_x / [llength $sinks] / double($units)}]
        set centre_y [expr {$sum_y / [llength $sinks] / double($units)}]
        set tap_net [add_clock_buffer clock_tap_$region $centre_x $centre_y $feed $top_trunk_buffer]
        foreach iterm $sinks {
            $iterm connect $tap_net
        }
        puts "  clock_tap_$region drives [llength $sinks] sinks"
    }
    set_cts_config -skip_nets $trunk_nets
}

# Build the tree of BUFx12 on M5 wires; the platform's clock wire model is nearly three times M5's resistance
set clock_buffer BUFx12f_ASAP7_75t_L
set root_buffer BUFx16f_ASAP7_75t_L
set tree_options {}

# The tree builder puts clock gates on a macro tree of their own, and at the top it once clustered
# them 314 um wide, which gave 380 um sink wires. Clusters of ten within 50 um are taken there instead.
if {$level eq "aps_top"} {
    set tree_options {-macro_clustering_size 10 -macro_clustering_max_diameter 50}
}
clock_tree_synthesis -buf_list $clock_buffer -root_buf $root_buffer -sink_clustering_enable -balance_levels -repair_clock_nets {*}$tree_options
puts [format "Tree built at %d s" [expr {[clock seconds] - $start}]]

# Give each SRAM a leaf buffer of its own, fed from the same net as the nearest register leaf buffer.
# The SRAM then sees a leaf's latency, and its two clock pins (25 fF each) load no register leaf.
proc nearest_leaf_buffer {iterm leaf_pattern} {
    set block [ord::get_db_block]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best_buffer NULL
    set best_distance -1
    foreach net [$block getNets] {
        if {![regexp $leaf_pattern [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_box [[$driver getInst] getBBox]
        set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
        set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
        set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_buffer [$driver getInst]
            set best_distance $distance
        }
    }
    return $best_buffer
}

set buffer_master [[ord::get_db] findMaster $clock_buffer]
set index 0
foreach {iterm net_name} $sram_clock_pins {
    set sram [$iterm getInst]
    set leaf_net [$block findNet sram_clock_[$sram getId]]
    if {$leaf_net eq "NULL"} {
        set leaf_pattern "^clknet_leaf_\\d+_${net_name}_regs\$"
        if {$level eq "aps_top"} {
            set leaf_pattern {^clknet_leaf_\d+_clock_tap_}
        }
        set leaf_buffer [nearest_leaf_buffer $iterm $leaf_pattern]
        if {$leaf_buffer eq "NULL"} {
            error "no register leaf of $net_name near [$sram getName]"
        }
        set feed_net [[$leaf_buffer findITerm A] getNet]
        set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_[$sram getId]]
        set leaf_net [odb::dbNet_create $block sram_clock_[$sram getId]]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect $feed_net
        [$buffer findITerm Y] connect $leaf_net
        set pin_box [$iterm getBBox]
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        puts "  [$sram getName] on [$buffer getName], fed from [$feed_net getName]"
    }
    $iterm connect $leaf_net
}
global_connect

# Even out the taps and the slices at SS with buffers in front of them, because the tree
# builder's own estimates missed by up to 200 ps on the strips. Each slice pin is aimed
# ahead of the registers by the max_clock_tree_path of its SS view, and its place at FF is
# reported from that of its FF view. A slice is padded with RVT buffers, for the same reason as
# its branch of the trunk.
if {$level eq "aps_top"} {
    set view [open $::env(SLICE_LIB)]
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] match slice_insertion
    close $view
    set view [open [regsub {_SS\.lib$} $::env(SLICE_LIB) _FF.lib]]
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] match slice_insertion_fast]} {
        error "no max_clock_tree_path in the slice's FF view"
    }
    close $view
    puts [format "Slice insertion delay %.1f ps at SS, %.1f ps at FF" $slice_insertion $slice_insertion_fast]
    set slice_delay_cell BUFx4f_ASAP7_75t_R
    set tap_delay_cell BUFx4f_ASAP7_75t_L
    set slice_lead [expr {[info exists ::env(SLICE_LEAD_PS)] ? $::env(SLICE_LEAD_PS) : 0.0}]

    # map every register clock pin to the tap above it
    set tap_pins [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {[lsearch [get_full_name [get_property $pin clocks]] clk] < 0} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        while {$iterm ne "NULL"} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[string match clock_tap_* [$inst getName]]} {
                dict lappend tap_pins [$inst getName] $pin
                break
            }
            set iterm [$inst findITerm A]
            if {$iterm eq "NULL"} {
                set iterm [$inst findITerm CLK]
            }
        }
    }

    # Each load's late arrival at SS and early arrival at FF, a tap's as the mean of its registers
    proc load_arrivals {tap_pins slice_insertion slice_insertion_fast} {
        estimate_parasitics -placement
        set arrivals [dict create]
        dict for {tap pins} $tap_pins {
            set slow 0.0
            set fast 0.0
            foreach pin $pins {
                set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
                set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
            }
            dict set arrivals $tap/A [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
        }
        foreach slice [get_cells -filter "ref_name == aps_slice" *] {
            set pin [get_pins [get_full_name $slice]/clk]
            dict set arrivals [get_full_name $pin] [list [expr {[get_property $pin arrival_max_rise] + $slice_insertion}] \
                [expr {[get_property $pin arrival_min_rise] + $slice_insertion_fast}]]
        }
        return $arrivals
    }

    proc report_arrivals {arrivals} {
        set tap_fast {}
        dict for {load arrival} $arrivals {
            if {[string match clock_tap_* $load]} {
                lappend tap_fast [lindex $arrival 1]
            }
        }
        set median_fast [lindex [lsort -real $tap_fast] [expr {[llength $tap_fast] / 2}]]
        dict for {load arrival} $arrivals {
            lassign $arrival slow fast
            puts [format "  %-28s %6.1f ps at SS, %6.1f ps at FF (%+5.1f ps from the taps' median)" $load $slow $fast [expr {$fast - $median_fast}]]
        }
    }

    # pad the early loads, about two thirds of the missing delay a round, a buffer being some 20 ps
    for {set round 0} {$round < 30} {incr round} {
        set arrivals [load_arrivals $tap_pins $slice_insertion $slice_insertion_fast]
        if {$round == 0} {
            set target [tcl::mathfunc::max {*}[lmap arrival [dict values $arrivals] {lindex $arrival 0}]]
            puts [format "Balancing taps and slices to %.1f ps at SS, slices %.1f ps ahead" $target $slice_lead]
            report_arrivals $arrivals
        }
        set inserted 0
        dict for {load arrival} $arrivals {
            set is_slice [string match */clk $load]
            set missing [expr {$target - [lindex $arrival 0] - ($is_slice ? $slice_lead : 0)}]
            if {$missing < 12} {
                continue
            }
            set load_pin [get_pins $load]
            lassign [[sta::sta_to_db_pin $load_pin] getAvgXY] found x y
            set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            set prefix clock_balance_[string map {/ _ . _} [get_full_name [$load_pin instance]]]
            set delay_cell [expr {$is_slice ? $slice_delay_cell : $tap_delay_cell}]
            for {set count 0} {$count < max(1, int($missing / 30))} {incr count} {
                insert_buffer -buffer_cell $delay_cell -load_pins $load_pin -location $location \
                    -buffer_name ${prefix}_$round$count -net_name ${prefix}_$round$count
                incr inserted
            }
        }
        if {$inserted == 0} {
            break
        }
        puts "  round $round: $inserted buffers"
    }
    puts "Taps and slices after balancing:"
    report_arrivals [load_arrivals $tap_pins $slice_insertion $slice_insertion_fast]
}

# Pad the port registers that the tree clocks early. Port budgets count from the mean clock
# arrival at these registers, and sign-off holds each within 5% of the period (41.65 ps) of that
# mean at every corner. In the whole run the queue depths' registers, behind the copies of their
# clock gate, came 45 ps early at SS. A delay buffer goes ahead of each early register's clock
# pin, shared by the early registers of one leaf net, until every one is within 15 ps.
if {$level eq "aps_top"} {
    set skip_ports {clk ring_clk rst_n ring_rst_n scan_en test_mode}
    set data_inputs {}
    foreach port [all_inputs] {
        if {[lsearch -exact $skip_ports [get_full_name $port]] < 0} {
            lappend data_inputs $port
        }
    }
    set cells [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
        [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set port_clock_pins [dict create]
    foreach cell $cells {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin eq "" || ![string match SDF* [get_property $cell ref_name]]} {
            continue
        }
        if {[lsearch [get_full_name [get_property $pin clocks]] clk] < 0} {
            continue
        }
        dict set port_clock_pins [get_full_name $pin] $pin
    }
    set port_pins [dict values $port_clock_pins]
    set delay_cell BUFx4f_ASAP7_75t_L
    puts "Port registers on clk: [llength $port_pins]"
    for {set round 0} {$round < 6} {incr round} {
        estimate_parasitics -placement
        set arrivals {}
        foreach pin $port_pins {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "  round %d: port registers from %.1f to %.1f ps, mean %.1f ps at SS" $round \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
        set early [dict create]
        foreach pin $port_pins arrival $arrivals {
            if {$arrival < $mean - 15} {
                dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
            }
        }
        if {[dict size $early] == 0} {
            break
        }
        set index 0
        dict for {net pins} $early {
            lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x y
            set name clock_port_balance_${round}_$index
            insert_buffer -buffer_cell $delay_cell -load_pins $pins -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $name -net_name $name
            incr index
        }
        puts "  round $round: $index buffers ahead of [llength [concat {*}[dict values $early]]] early port registers"
    }
}

# take each core chain leaf by leaf now that the leaves exist
if {$level eq "aps_top"} {
    source flow/top/scan/order_by_leaf.tcl
    order_chains_by_leaf $level_dir/reports/scan_chains.txt
}

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement
report_corner_slack 4_cts_tree
report_clock_skew -setup -include_internal_latency

# Read the SDC again now that the tree exists, so that port budgets count from the registers' mean clock arrival
read_flow_sdc 1
restore_timing_setup
estimate_parasitics -placement
report_corner_slack 4_cts_sdc

# Repair setup in LVT and RVT first, so that SLVT serves only the paths still failing
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_timing -setup -setup_margin 10 -verbose
report_corner_slack 4_cts_setup_lvt
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin 10 -verbose
report_corner_slack 4_cts_setup

# List the endpoints under the hold repair's 15 ps margin at FF by endpoint kind and by the taps of their
# launching and capturing registers, the measure that the tree's alignment is judged by
proc report_hold_misses {file tap_of} {
    set kinds [dict create]
    set tap_pairs [dict create]
    set count 0
    foreach path_end [find_timing_paths -path_delay min -scenes FF -slack_max 15 -group_path_count 100000 -endpoint_path_count 1] {
        incr count
        set end_name [get_full_name [get_property $path_end endpoint]]
        set start_name [get_full_name [get_property $path_end startpoint]]
        set end_cell [regsub {/[^/]+$} $end_name {}]
        set end_pin [regsub {^.*/} $end_name {}]
        set ref [expr {[llength [get_cells -quiet $end_cell]] ? [get_property [get_cells $end_cell] ref_name] : "port"}]
        if {$ref eq "aps_slice"} {
            set kind "slice input"
        } elseif {[string match fakeregfile* $ref]} {
            set kind "SRAM input"
        } elseif {[string match SDF* $ref]} {
            set kind [expr {$end_pin eq "SI" ? "scan input" : "register data"}]
        } else {
            set kind "other ($ref)"
        }
        dict incr kinds $kind
        if {$count == 1} {
            puts "report_hold_misses: first path from $start_name to $end_name"
        }
        set launch_tap [expr {[dict exists $tap_of $start_name] ? [dict get $tap_of $start_name] : "other"}]
        set capture_clock $end_cell/CLK
        set capture_tap [expr {[dict exists $tap_of $capture_clock] ? [dict get $tap_of $capture_clock] : ($ref eq "aps_slice" ? $end_cell : "other")}]
        dict incr tap_pairs "$kind: [expr {$launch_tap eq $capture_tap ? "same tap" : "$launch_tap to $capture_tap"}]"
    }
    set report [open $file w]
    puts $report "$count endpoints under 15 ps of hold slack at FF before repair"
    dict for {kind number} $kinds {
        puts $report [format "  %-24s %6d" $kind $number]
    }
    puts $report "by launching and capturing tap:"
    foreach entry [lsort -integer -decreasing -index 1 [lmap {pair number} $tap_pairs {list $pair $number}]] {
        puts $report [format "  %-60s %6d" {*}$entry]
    }
    close $report
    puts "$count hold misses at FF before repair, listed in $file"
}
set tap_of [dict create]
if {$level eq "aps_top"} {
    dict for {tap pins} $tap_pins {
        foreach pin $pins {
            dict set tap_of [get_full_name $pin] $tap
        }
    }
}
report_hold_misses $level_dir/reports/4_cts_hold_misses.rpt $tap_of

# Repair hold at both corners, SRAM inputs included (50 ps in their Liberty)
repair_timing -hold -hold_margin 15 -verbose
buffer_hold_endpoints cts -placement
report_corner_slack 4_cts_hold

# Legalize repair cells and write the checkpoint. At the top, the repair's cells that the
# legalizer put in the strip across the slices' band from their net's other pins move over.
detailed_placement
if {$level eq "aps_top"} {
    source flow/top/pnr/strips.tcl
    for {set round 1} {$round <= 3 && [keep_nets_off_band] > 0} {incr round} {
        detailed_placement
    }
}
check_placement -verbose
write_db $level_dir/4_cts.odb
write_def $level_dir/4_cts.def

# Report slack, skew, design rules and area
estimate_parasitics -placement
set reports $level_dir/reports
report_corner_slack 4_cts
report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -fields {slew cap fanout input_pins} -digits 1 > $reports/4_cts_hold.rpt
report_clock_skew -setup > $reports/4_cts_skew.rpt
report_clock_skew -hold >> $reports/4_cts_skew.rpt
report_clock_latency -include_internal_latency > $reports/4_cts_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_drv.rpt
report_design_area > $reports/4_cts_area.rpt
report_design_area
puts [format "Clock tree done in %d s" [expr {[clock seconds] - $start}]]
