# Timing ECO on the final database

source flow/top/pnr/read_views.tcl
source flow/top/pnr/corners.tcl
set start [clock seconds]
read_corners {SS FF}
read_db $level_dir/6_final_pre_eco.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set reports $level_dir/reports

# Read sign-off's own extraction when the make rule found it made from this database, else extract with the platform's rules
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    puts "Reading parasitics from $::env(ECO_SPEF_DIR)"
    read_spef -corner SS $::env(ECO_SPEF_DIR)/SS.spef
    read_spef -corner FF $::env(ECO_SPEF_DIR)/FF.spef
} else {
    puts "Extracting parasitics of the pre-ECO database"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $level_dir/6_eco_pre.spef
    read_spef -corner SS $level_dir/6_eco_pre.spef
    read_spef -corner FF $level_dir/6_eco_pre.spef
}

# Read the SDC on the extracted wires, so that its port budgets take the same register as sign-off
read_flow_sdc 1
restore_timing_setup
report_corner_slack 6_eco_before
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/6_eco_before_setup.rpt

# Note every cell's master before the repair
set old_master [dict create]
foreach inst [$block getInsts] {
    dict set old_master [$inst getName] [[$inst getMaster] getName]
}

# Swap threshold flavours only. The kit's R, L and SL cells of one function share their outline and
# pin shapes, so the routed wires stay as they are and no cell moves. Rerouting resized cells broke
# the wiring of thousands of untouched nets in this flow's detailed router (pin not visited, then
# checkConnectivity break), and a full reroute moved setup and hold by up to 27 ps.
# The global router's netlist callbacks crash a swap when no route was started (signal 11 in
# GlobalRouter::addDirtyNet), and closing the route destroys the wires of every net on a swapped
# cell, so this session only chooses the swaps. eco_apply.tcl makes them on the database.
# Keep 10 ps of setup and 7 ps of hold in hand in this session's timing. With 6 ps of hold a layout
# signed off at +6.1 ps: a report-input path that this session kept at 6 ps read 5.7 ps on the
# extraction after the swaps.
set setup_margin [expr {$level eq "aps_top" ? 10 : 5}]
set hold_margin [expr {$level eq "aps_top" ? 7 : 0}]
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set setup_margin $::env(ECO_SETUP_MARGIN)
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
report_corner_slack 6_eco_setup

# Flavour of a master one step faster or slower, or empty at the end of the range
proc flavour_step {master direction} {
    set order {R L SL}
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
        return ""
    }
    set index [expr {[lsearch -exact $order $flavour] + ($direction eq "faster" ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    return $base[lindex $order $index]
}

# Swap the driver of each slew miss one flavour faster
sta::with_output_to_variable slew_report {report_check_types -max_slew -violators}
foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -quiet $pin_name]] -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        set faster [flavour_step [get_property [get_lib_cells -of_objects $cell] name] faster]
        if {$faster ne ""} {
            replace_cell [get_full_name $cell] $faster
            puts "Slew at $pin_name: [get_full_name $cell] to $faster"
        }
    }
}

# Swap one cell of each hold path at FF under the margin one flavour slower: the first cell on the
# path, from its launch, that has a slower flavour and whose output keeps 30 ps of setup slack. For a
# register path that is usually the launching register; for a path from an input port usually the
# port's own buffer, since the hold buffers ahead of it are RVT already; and past a launching register
# without that setup slack, the next cell that has it, such as an LVT repair buffer before an SRAM pin.
# The paths are listed first, because a swap frees the path ends that timing returned.
proc hold_swaps {min_setup} {
    global hold_margin
    set hold_paths {}
    foreach path_end [find_timing_paths -path_delay min -scenes FF -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1] {
        set pins {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[llength [get_ports -quiet [get_full_name $pin]]] == 0 && [get_property $pin direction] eq "output"} {
                lappend pins [get_full_name $pin]
            }
        }
        lappend hold_paths [list [get_full_name [get_property $path_end endpoint]] $pins]
    }
    set hold_misses {}
    foreach hold_path $hold_paths {
        lassign $hold_path endpoint_name pins
        foreach pin_name $pins {
            set pin [get_pins $pin_name]
            set cell [get_cells -of_objects $pin]
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
                continue
            }
            if {[flavour_step [get_property [get_lib_cells -of_objects $cell] name] slower] ne ""
                    && [get_property $pin slack_max] > $min_setup} {
                lappend hold_misses [list $pin_name $endpoint_name]
                break
            }
        }
    }
    foreach miss $hold_misses {
        lassign $miss launch_name endpoint_name
        set launch [get_pins $launch_name]
        set cell [get_cells -of_objects $launch]
        set slower [flavour_step [get_property [get_lib_cells -of_objects $cell] name] slower]
        if {$slower ne "" && [get_property $launch slack_max] > $min_setup} {
            replace_cell [get_full_name $cell] $slower
            puts "Hold at $endpoint_name: [get_full_name $cell] to $slower"
        }
    }
    return [llength $hold_misses]
}
hold_swaps 30
report_corner_slack 6_eco_chosen

# Input-port and slice-output paths with setup margin for flat timing. The port budgets count from the
# register that arrives nearest the mean of the level's registers. In flat timing with the slices their
# registers join that mean, and the reference arrived 28.7 ps later at SS than in the top's own timing
# (runs/2026-12-25-revision-c-top.rst), so report-input paths that the top passed by 12 ps failed
# there. A slice output's arc in the slice's timing view was 26.4 ps shorter than the slice's own
# path in flat timing (dec_valid of u_slice2 at SS), so a decision path that the top passed by 11 ps
# failed there too. Input-port paths carry the hold buffers of the budgets' minimum delay of 0, and at
# FF most keep 30 to 40 ps more hold slack than the margin. Each such path under port_setup_margin at SS
# has its cells swapped one flavour faster, in path order, while the swapped cell's output keeps the
# hold margin at FF; a first pass takes R to L only, and a second L to SL.
set port_setup_margin 40
# Paths into a slice's inputs keep the slice input margin, for the reason given at the slice clock step.
set slice_input_setup_margin 60
# Paths under their setup target at SS: from an input port or a slice output (target port_margin), and,
# where slice_margin is given, into a slice's inputs (target slice_margin). Each with its output pins.
proc setup_ends {port_margin slice_margin} {
    set limit [expr {$slice_margin ne "" ? max($port_margin, $slice_margin) : $port_margin}]
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -scenes SS -slack_max $limit -group_path_count 5000 -endpoint_path_count 1] {
        set port_start [get_property $path_end startpoint]
        set path_endpoint [get_property $path_end endpoint]
        if {[llength [get_ports -quiet [get_full_name $port_start]]] > 0
                || [[[sta::sta_to_db_inst [$port_start instance]] getMaster] isBlock]} {
            set target $port_margin
        } elseif {$slice_margin ne "" && [llength [get_ports -quiet [get_full_name $path_endpoint]]] == 0
                && [[[sta::sta_to_db_inst [$path_endpoint instance]] getMaster] isBlock]} {
            set target $slice_margin
        } else {
            continue
        }
        set pins {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[llength [get_ports -quiet [get_full_name $pin]]] == 0 && [get_property $pin direction] eq "output"} {
                lappend pins [get_full_name $pin]
            }
        }
        lappend ends [list [get_full_name $path_endpoint] $pins $target]
    }
    return $ends
}
set port_ends [setup_ends $port_setup_margin $slice_input_setup_margin]
puts "Input-port and slice-output paths under $port_setup_margin ps, and paths into slices under $slice_input_setup_margin ps, of setup slack at SS: [llength $port_ends]"
# Swap the cells of each path one flavour faster, in path order, a first pass R to L and a second L
# to SL, while the swapped cell's output keeps the hold margin at FF. Returns the swaps and the
# endpoints left under their target.
proc setup_swaps {ends} {
    global hold_margin
    set port_swaps 0
    set port_short {}
    foreach end $ends {
        lassign $end endpoint_name pins target
        set endpoint [get_pins -quiet $endpoint_name]
        if {$endpoint eq ""} {
            set endpoint [get_ports $endpoint_name]
        }
        foreach pass {L SL} {
            foreach pin_name $pins {
                if {[get_property $endpoint slack_max] >= $target} {
                    break
                }
                set pin [get_pins $pin_name]
                set cell [get_cells -of_objects $pin]
                set master [get_property [get_lib_cells -of_objects $cell] name]
                set faster [flavour_step $master faster]
                if {$faster eq "" || ![string match *_$pass $faster] || [get_property $pin slack_min] < $hold_margin} {
                    continue
                }
                replace_cell [get_full_name $cell] $faster
                if {[get_property $pin slack_min] < $hold_margin} {
                    replace_cell [get_full_name $cell] $master
                    continue
                }
                incr port_swaps
            }
        }
        set slack [get_property $endpoint slack_max]
        if {$slack < $target} {
            lappend port_short [format "%s %.1f" $endpoint_name $slack]
        }
    }
    return [list $port_swaps $port_short]
}
lassign [setup_swaps $port_ends] port_swaps port_short
puts "Input-port and slice-output paths: $port_swaps swaps, [llength $port_short] endpoints left under the margin"
foreach line $port_short {
    puts "  under the input-port margin: $line ps"
}
report_corner_slack 6_eco_ports

# Slice clocks earlier for hold at the slices' inputs. The descriptor inputs reach a slice through
# the port buffer and hold buffers, and meet the slice view's hold time at its pins (about 97 ps at FF,
# since the slice's own tree clocks its input registers after its clk pin). Each slice's branch ends in
# its clock_balance buffers, behind a string of delay buffers, which drive that slice's clk pin alone.
# Where a slice's inputs keep less than the hold margin at FF, those buffers are swapped one flavour
# faster, one at a time, and a
# swap stays only if the slice's input hold improves, its input setup stays at the slice input margin (below) or at
# its old value if that was lower, and its outputs keep the input-port margin for setup and the hold
# margin, or their old values if those were lower.
proc slice_pin_slack {slice direction side} {
    set worst 1e9
    foreach pin [get_pins -quiet $slice/* -filter "direction==$direction"] {
        if {[get_full_name $pin] eq "$slice/clk"} {
            continue
        }
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
# The buffers that drive one slice's clk pin alone: from the pin back through each buffer whose output
# has no other load, the balance buffers and the delay buffers ahead of them, nearest the pin first.
# A branch shared with another slice or with registers is left as it is.
proc slice_clock_chain {slice} {
    set cells {}
    set pin [get_pins $slice/clk]
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            break
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {[llength $drivers] != 1 || [llength $loads] != 1} {
            break
        }
        set cell [get_cells -of_objects $drivers]
        if {![string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
            break
        }
        lappend cells [get_full_name $cell]
        set pin [get_pins -of_objects $cell -filter "direction==input"]
    }
    return $cells
}
# An earlier slice clock shortens the paths into the slice. Flat timing with the slices found one of
# them, upd_valid into slice 3's update clock gate, at least 50.4 ps worse than the slice's view gave it (a
# first build of this ECO, whose slice clock step kept 46.6 ps in the view and failed flat timing by
# 3.8 ps), so a slice's inputs keep 60 ps of setup in the view, or their old value if that was lower.
# A slice's clock buffers are swapped only until its input hold reaches the margin.
set clock_swaps 0
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set hold_in [slice_pin_slack $slice input min]
    if {$hold_in >= $hold_margin} {
        continue
    }
    set setup_in [slice_pin_slack $slice input max]
    set setup_out [slice_pin_slack $slice output max]
    set hold_out [slice_pin_slack $slice output min]
    puts [format "Slice %s before: input hold %.1f, input setup %.1f, output setup %.1f, output hold %.1f ps" \
        $slice $hold_in $setup_in $setup_out $hold_out]
    puts "Slice $slice clock chain: [llength [slice_clock_chain $slice]] buffers drive its clk pin alone"
    foreach pass {L SL} {
        foreach cell [slice_clock_chain $slice] {
            if {$hold_in >= $hold_margin} {
                break
            }
            set master [get_property [get_lib_cells -of_objects [get_cells $cell]] name]
            set faster [flavour_step $master faster]
            if {$faster eq "" || ![string match *_$pass $faster]} {
                continue
            }
            replace_cell $cell $faster
            set new_hold_in [slice_pin_slack $slice input min]
            set new_setup_in [slice_pin_slack $slice input max]
            set new_setup_out [slice_pin_slack $slice output max]
            set new_hold_out [slice_pin_slack $slice output min]
            if {$new_hold_in > $hold_in && $new_setup_in >= min($slice_input_setup_margin, $setup_in)
                    && $new_setup_out >= min($port_setup_margin, $setup_out) && $new_hold_out >= min($hold_margin, $hold_out)} {
                set hold_in $new_hold_in
                set setup_in $new_setup_in
                set setup_out $new_setup_out
                set hold_out $new_hold_out
                incr clock_swaps
                puts [format "Slice %s clock: %s to %s, input hold %.1f ps" $slice $cell $faster $hold_in]
            } else {
                replace_cell $cell $master
            }
        }
    }
    puts [format "Slice %s after: input hold %.1f, input setup %.1f, output setup %.1f, output hold %.1f ps" \
        $slice $hold_in $setup_in $setup_out $hold_out]
}

# A trunk buffer moves several slices at once, and so shortens the paths into every slice below it.
# Where a slice is still under the hold margin, the paths into the slices first take faster cells
# until they keep 30 ps over the slice input margin, so that trunk swaps, about 12 ps each at SS, can keep that margin.
set short_after_chains 0
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    if {[slice_pin_slack $slice input min] < $hold_margin} {
        incr short_after_chains
    }
}
if {$short_after_chains > 0} {
    set slice_input_ends {}
    foreach end [setup_ends $port_setup_margin [expr {$slice_input_setup_margin + 30}]] {
        if {[lindex $end 2] != $port_setup_margin} {
            lappend slice_input_ends $end
        }
    }
    lassign [setup_swaps $slice_input_ends] slice_input_swaps slice_input_short
    puts "Paths into slices under [expr {$slice_input_setup_margin + 30}] ps: [llength $slice_input_ends], $slice_input_swaps swaps, [llength $slice_input_short] left under it"
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        puts [format "Slice %s input setup %.1f ps" $slice [slice_pin_slack $slice input max]]
    }
}

# Where a slice's inputs are still under the hold margin, the trunk buffers that feed only slices
# (clock_slice_feed and clock_slice_trunk*, which the tree leaves in RVT) are swapped faster in the same
# way, nearest the slices first. Such a swap moves every slice below it, so it stays only if the worst
# input hold of those slices improves and each of them keeps the conditions above.
proc slices_below {cell} {
    set slices {}
    set output [get_pins -of_objects [get_cells $cell] -filter "direction==output"]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
        set load_cell [get_cells -of_objects $load]
        if {[[[sta::sta_to_db_inst $load_cell] getMaster] isBlock] && [get_property $load lib_pin_name] eq "clk"} {
            lappend slices [get_full_name $load_cell]
        } elseif {[string match BUF* [get_property [get_lib_cells -of_objects $load_cell] name]]} {
            set below [slices_below [get_full_name $load_cell]]
            if {$below eq ""} {
                return {}
            }
            lappend slices {*}$below
        } else {
            return {}
        }
    }
    return [lsort -unique $slices]
}
proc slice_slacks {slice} {
    return [list [slice_pin_slack $slice input min] [slice_pin_slack $slice input max] \
        [slice_pin_slack $slice output max] [slice_pin_slack $slice output min]]
}
set trunk_cells {}
foreach slice {u_slice3 u_slice2 u_slice1 u_slice0} {
    set chain [slice_clock_chain $slice]
    set pin [expr {[llength $chain] > 0 ? [get_pins -of_objects [get_cells [lindex $chain end]] -filter "direction==input"] : [get_pins $slice/clk]}]
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} {
            break
        }
        set cell [get_full_name [get_cells -of_objects $driver]]
        if {![string match BUF* [get_property [get_lib_cells -of_objects [get_cells $cell]] name]] || [slices_below $cell] eq ""} {
            break
        }
        if {[lsearch -exact $trunk_cells $cell] < 0} {
            lappend trunk_cells $cell
        }
        set pin [get_pins -of_objects [get_cells $cell] -filter "direction==input"]
    }
}
set trunk_swaps 0
set short_slices {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    if {[slice_pin_slack $slice input min] < $hold_margin} {
        lappend short_slices $slice
    }
}
if {[llength $short_slices] > 0} {
    puts "Slices under the hold margin after their own clock buffers: $short_slices; trunk buffers that feed only slices: $trunk_cells"
    foreach pass {L SL} {
        foreach cell $trunk_cells {
            set below [slices_below $cell]
            set short {}
            foreach slice $below {
                if {[slice_pin_slack $slice input min] < $hold_margin} {
                    lappend short $slice
                }
            }
            if {[llength $short] == 0} {
                continue
            }
            set master [get_property [get_lib_cells -of_objects [get_cells $cell]] name]
            set faster [flavour_step $master faster]
            if {$faster eq "" || ![string match *_$pass $faster]} {
                continue
            }
            set before [dict create]
            set worst_before 1e9
            foreach slice $below {
                dict set before $slice [slice_slacks $slice]
                set worst_before [expr {min($worst_before, [lindex [dict get $before $slice] 0])}]
            }
            replace_cell $cell $faster
            set keep 1
            set worst_after 1e9
            foreach slice $below {
                lassign [dict get $before $slice] hold_in setup_in setup_out hold_out
                lassign [slice_slacks $slice] new_hold_in new_setup_in new_setup_out new_hold_out
                set worst_after [expr {min($worst_after, $new_hold_in)}]
                if {$new_hold_in < min($hold_margin, $hold_in) || $new_setup_in < min($slice_input_setup_margin, $setup_in)
                        || $new_setup_out < min($port_setup_margin, $setup_out) || $new_hold_out < min($hold_margin, $hold_out)} {
                    set keep 0
                }
            }
            if {$keep && $worst_after > $worst_before} {
                incr trunk_swaps
                set line [format "Slice trunk: %s to %s for %s, worst input hold %.1f to %.1f ps" $cell $faster $below $worst_before $worst_after]
                foreach slice $below {
                    lassign [slice_slacks $slice] hold_in setup_in setup_out hold_out
                    append line [format "; %s input hold %.1f, input setup %.1f, output setup %.1f, output hold %.1f" \
                        $slice $hold_in $setup_in $setup_out $hold_out]
                }
                puts $line
            } else {
                replace_cell $cell $master
            }
        }
    }
}
puts "Slice clock swaps: $clock_swaps, trunk swaps: $trunk_swaps"
report_corner_slack 6_eco_slice_clocks

# A second round of the data-path hold swaps, for the paths that the slices' own hid from the first
# round's list, such as an SRAM's write address. A swapped cell keeps the input-port setup margin.
puts "Second round of hold swaps: [hold_swaps $port_setup_margin] paths"
report_corner_slack 6_eco_hold_second

# Register clocks earlier for the hold paths that are left. A path under the hold margin whose cells
# are all of the slowest flavour already, such as a report input through RVT buffers, takes its
# capturing register's leaf clock buffer one flavour faster. The swap stays only if the path's hold
# improves, and every register on that leaf keeps its setup at D and its hold at Q at the margins,
# or at their old values if those were lower.
proc leaf_sink_slacks {leaf} {
    set worst_setup 1e9
    set worst_hold 1e9
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $leaf/Y]] -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        foreach data [get_pins -quiet [get_full_name $cell]/D] {
            set slack [get_property $data slack_max]
            if {$slack ne "" && $slack < $worst_setup} {
                set worst_setup $slack
            }
        }
        foreach output [get_pins -quiet [get_full_name $cell]/Q*] {
            set slack [get_property $output slack_min]
            if {$slack ne "" && $slack < $worst_hold} {
                set worst_hold $slack
            }
        }
    }
    return [list $worst_setup $worst_hold]
}
# The endpoints are listed first, because a swap frees the path ends that timing returned.
set leaf_swaps 0
set leaf_endpoints {}
foreach path_end [find_timing_paths -path_delay min -scenes FF -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1] {
    lappend leaf_endpoints [get_full_name [get_property $path_end endpoint]]
}
foreach endpoint_name $leaf_endpoints {
    set endpoint [get_pins -quiet $endpoint_name]
    if {$endpoint eq ""} {
        continue
    }
    set register [get_cells -quiet -of_objects $endpoint]
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {$clock_pin eq ""} {
        continue
    }
    set leaf [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]]
    if {$leaf eq ""} {
        continue
    }
    set leaf_name [get_full_name $leaf]
    set master [get_property [get_lib_cells -of_objects $leaf] name]
    set faster [flavour_step $master faster]
    if {$faster eq ""} {
        continue
    }
    set hold_before [get_property [get_pins $endpoint_name] slack_min]
    lassign [leaf_sink_slacks $leaf_name] setup_before sink_hold_before
    replace_cell $leaf_name $faster
    set hold_after [get_property [get_pins $endpoint_name] slack_min]
    lassign [leaf_sink_slacks $leaf_name] setup_after sink_hold_after
    if {$hold_after > $hold_before && $setup_after >= min($setup_margin, $setup_before)
            && $sink_hold_after >= min($hold_margin, $sink_hold_before)} {
        incr leaf_swaps
        puts [format "Leaf %s to %s for %s: hold %.1f to %.1f ps, leaf setup %.1f ps, leaf hold at Q %.1f ps" \
            $leaf_name $faster $endpoint_name $hold_before $hold_after $setup_after $sink_hold_after]
    } else {
        replace_cell $leaf_name $master
    }
}
puts "Leaf clock swaps: $leaf_swaps"
report_corner_slack 6_eco_leaf_clocks

# Write each swap, and stop on any change that is more than a flavour swap of the same outline
set swap_file [open $level_dir/6_eco_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_master $name]} {
        error "repair added cell $name, which the ECO does not allow"
    }
    set old [[ord::get_db] findMaster [dict get $old_master $name]]
    set new [$inst getMaster]
    if {$old eq $new} {
        continue
    }
    set old_base [regsub {_ASAP7_75t_(R|L|SL)$} [$old getName] {}]
    set new_base [regsub {_ASAP7_75t_(R|L|SL)$} [$new getName] {}]
    if {$old_base ne $new_base || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        error "repair changed $name from [$old getName] to [$new getName], which is more than a flavour swap"
    }
    puts $swap_file [list $name [$old getName] [$new getName]]
    incr swapped
}
close $swap_file
puts "Chose $swapped swaps in [format %d [expr {[clock seconds] - $start}]] s"
