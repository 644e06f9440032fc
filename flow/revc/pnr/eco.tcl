# Timing ECO on the final database

source flow/revc/pnr/read_views.tcl
source flow/revc/pnr/corners.tcl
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
# Revision C's top must keep at least revision A's signed margins, +10.1 ps of setup and +6.3 ps of
# hold. It keeps 10 ps of setup and 7 ps of hold in hand in this session's timing. With 6 ps the
# layout signed off at +6.1 ps: a report-input path that this session kept at 6 ps read 5.7 ps on the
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

# Swap the launching cell of each hold path at FF under the margin one flavour slower where its
# setup slack leaves 30 ps. The paths are listed first, because a swap frees the path ends that timing returned.
# A path from an input port takes the first cell on the path that has a slower flavour in its place,
# usually the port's own buffer, since the hold buffers ahead of it are RVT already.
set hold_misses {}
foreach path_end [find_timing_paths -path_delay min -scenes FF -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1] {
    set launch [get_property $path_end startpoint]
    if {[llength [get_ports -quiet [get_full_name $launch]]] > 0} {
        set launch ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[llength [get_ports -quiet [get_full_name $pin]]] == 0 && [get_property $pin direction] eq "output"
                    && [flavour_step [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name] slower] ne ""} {
                set launch $pin
                break
            }
        }
        if {$launch eq ""} {
            continue
        }
    }
    if {[get_cells -quiet -of_objects $launch] ne ""} {
        lappend hold_misses [list [get_full_name $launch] [get_full_name [get_property $path_end endpoint]]]
    }
}
foreach miss $hold_misses {
    lassign $miss launch_name endpoint_name
    set launch [get_pins $launch_name]
    set cell [get_cells -of_objects $launch]
    set slower [flavour_step [get_property [get_lib_cells -of_objects $cell] name] slower]
    if {$slower ne "" && [get_property $launch slack_max] > 30} {
        replace_cell [get_full_name $cell] $slower
        puts "Hold at $endpoint_name: [get_full_name $cell] to $slower"
    }
}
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
set port_ends {}
foreach path_end [find_timing_paths -path_delay max -scenes SS -slack_max $port_setup_margin -group_path_count 5000 -endpoint_path_count 1] {
    set port_start [get_property $path_end startpoint]
    if {[llength [get_ports -quiet [get_full_name $port_start]]] == 0
            && ![[[sta::sta_to_db_inst [$port_start instance]] getMaster] isBlock]} {
        continue
    }
    set pins {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[llength [get_ports -quiet [get_full_name $pin]]] == 0 && [get_property $pin direction] eq "output"} {
            lappend pins [get_full_name $pin]
        }
    }
    lappend port_ends [list [get_full_name [get_property $path_end endpoint]] $pins]
}
puts "Input-port and slice-output paths under $port_setup_margin ps of setup slack at SS: [llength $port_ends]"
set port_swaps 0
set port_short {}
foreach end $port_ends {
    lassign $end endpoint_name pins
    set endpoint [get_pins $endpoint_name]
    foreach pass {L SL} {
        foreach pin_name $pins {
            if {[get_property $endpoint slack_max] >= $port_setup_margin} {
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
    if {$slack < $port_setup_margin} {
        lappend port_short [format "%s %.1f" $endpoint_name $slack]
    }
}
puts "Input-port and slice-output paths: $port_swaps swaps, [llength $port_short] endpoints left under the margin"
foreach line $port_short {
    puts "  under the input-port margin: $line ps"
}
report_corner_slack 6_eco_ports

# Slice clocks earlier for hold at the slices' inputs. The descriptor inputs reach a slice through
# the port buffer and hold buffers, and meet the slice view's hold time at its pins (about 97 ps at FF,
# since the slice's own tree clocks its input registers after its clk pin). Each slice's branch ends in
# its clock_balance buffers, which drive that slice's clk pin alone. Where a slice's inputs keep less
# than the hold margin at FF, its balance buffers are swapped one flavour faster, one at a time, and a
# swap stays only if the slice's input hold improves, its input setup stays at the setup margin or at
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
    foreach pass {L SL} {
        set balance_cells {}
        foreach balance_cell [get_cells -quiet clock_balance_${slice}_*] {
            lappend balance_cells [get_full_name $balance_cell]
        }
        foreach cell [lsort $balance_cells] {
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
            if {$new_hold_in > $hold_in && $new_setup_in >= min($setup_margin, $setup_in)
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
puts "Slice clock swaps: $clock_swaps"
report_corner_slack 6_eco_slice_clocks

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
set leaf_swaps 0
foreach path_end [find_timing_paths -path_delay min -scenes FF -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    set endpoint_name [get_full_name $endpoint]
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
