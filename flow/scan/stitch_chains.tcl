# Scan chain stitching

# Chains of each level: clock port, then the scan port bits of its chains
set chain_plan [dict create \
    aps_slice {clk {0 1 2 3}} \
    aps_top {clk {16 17 18 19} ring_clk {20}}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the driving ITerm of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Return the clock port behind a clock net, walking back through gates and buffers
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Return the loads of a net behind buffers, as ITerms
proc loads_behind_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend loads {*}[loads_behind_buffers $out]
            }
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# Return the driver of a net ahead of buffers, as an ITerm or NULL
proc driver_ahead_of_buffers {net} {
    set driver [net_driver $net]
    while {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    return $driver
}

# Order cells along rows of bands, west to east then back, south to north
proc snake_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Return the centre of a port's first pin, in database units
proc port_location {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the index of the unit whose first or last flop is nearest a point,
# skipping spare flops, or -1 when every unit is a spare
proc nearest_unit {units point use_last} {
    lassign $point x y
    set best -1
    set best_distance 0
    set index 0
    foreach unit $units {
        set flop [expr {$use_last ? [lindex $unit end] : [lindex $unit 0]}]
        if {![string match spare_* [$flop getName]]} {
            lassign [$flop getLocation] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    return $best
}

# Collect the scan flops of each clock port
set flops_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    dict lappend flops_of $port $inst
}
set level_plan [dict get $chain_plan $level]
dict for {port insts} $flops_of {
    if {![dict exists $level_plan $port]} {
        error "stitch_chains: [llength $insts] scan flops on no planned clock ($port), first [[lindex $insts 0] getName]"
    }
}

# Pair every synchronizer's first stage with the flop it feeds, so that no
# chain ends on a first stage and its output reaches only the second stage.
set second_stage_of [dict create]
foreach inst [$block getInsts] {
    if {![string match *first_stage* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set found {}
    set frontier [list [[$inst findITerm QN] getNet]]
    while {[llength $frontier] > 0} {
        set frontier [lassign $frontier net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set load_master [[$load getMaster] getName]
            if {[string match SDF* $load_master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $load
            } elseif {[regexp {^(BUF|INV|HB)} $load_master]} {
                lappend frontier [[$load findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "stitch_chains: first stage [$inst getName] feeds [llength $found] flops"
    }
    dict set second_stage_of [$inst getName] [lindex $found 0]
}
set second_stages [dict create]
dict for {first second} $second_stage_of {
    dict set second_stages [$second getName] 1
}

set band [expr {round(2.16 * $dbu)}]
set report [open $level_dir/reports/scan_chains.txt w]
puts $report "# chain bit scan_in scan_out clock length inversions"
puts $report "# slice bit scan_in scan_out clock instance chain pipeline_flops..."
set stitched 0

dict for {port chain_bits} $level_plan {
    # Order flops by location, each first stage directly ahead of its second
    set units {}
    foreach inst [snake_order [dict get $flops_of $port] $band] {
        set name [$inst getName]
        if {[dict exists $second_stages $name]} {
            continue
        }
        if {[dict exists $second_stage_of $name]} {
            lappend units [list $inst [dict get $second_stage_of $name]]
        } else {
            lappend units [list $inst]
        }
    }

    # Cut the order into chains of equal length, never inside a pair
    set total [llength [concat {*}$units]]
    set chain_count [llength $chain_bits]
    set chains {}
    set current {}
    set done 0
    foreach unit $units {
        lappend current $unit
        incr done [llength $unit]
        if {$done >= ([llength $chains] + 1) * $total / double($chain_count) - 0.5 && [llength $chains] < $chain_count - 1} {
            lappend chains $current
            set current {}
        }
    }
    lappend chains $current

    foreach bit $chain_bits chain_units $chains {
        set in_term [$block findBTerm "scan_in\[$bit\]"]
        set out_term [$block findBTerm "scan_out\[$bit\]"]
        if {$in_term eq "NULL" || $out_term eq "NULL"} {
            error "stitch_chains: no port scan_in\[$bit\] or scan_out\[$bit\]"
        }

        # The snake leaves a chain's ends wherever its share of rows ends, which can
        # be the far side of the die from the scan ports. Take the chain's flop nearest
        # scan_in to the front and the one nearest scan_out to the end, so that no port
        # hangs on a long wire. Spare flops are left in the middle, because the legalizer
        # can still move them far.
        set first [nearest_unit $chain_units [port_location $in_term] 0]
        if {$first > 0} {
            set chain_units [concat [lrange $chain_units $first $first] [lreplace $chain_units $first $first]]
        }
        set last [nearest_unit [lrange $chain_units 1 end] [port_location $out_term] 1]
        if {$last >= 0} {
            incr last
            set chain_units [concat [lreplace $chain_units $last $last] [lrange $chain_units $last $last]]
        }
        set flops [concat {*}$chain_units]

        # Feed the chain from its scan_in port, or from its port buffer
        set previous [$in_term getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
            $in_term connect $previous
        }
        set port_buffered 0
        foreach iterm [$previous getITerms] {
            if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]] && [[$iterm getInst] findITerm Y] ne "NULL"} {
                set previous [[[$iterm getInst] findITerm Y] getNet]
                set port_buffered 1
                break
            }
        }

        # Give an unbuffered scan_in port a buffer of its own beside the pin, since buffer_ports
        # skips a port that had no load before stitching
        if {!$port_buffered} {
            set pin_box [$in_term getBBox]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$bit"]
            set buffered [odb::dbNet_create $block "scan_in_buffered_$bit"]
            [$buffer findITerm A] connect $previous
            [$buffer findITerm Y] connect $buffered
            $buffer setLocation [$pin_box xMin] [$pin_box yMin]
            $buffer setPlacementStatus PLACED
            set previous $buffered
        }

        # Join each flop's SI to the one before it
        set index 0
        set span 0
        set last_location {}
        foreach flop $flops {
            set location [$flop getLocation]
            if {$last_location ne {}} {
                set span [expr {$span + abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])}]
            }
            set last_location $location
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $previous
            set qn [$flop findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${bit}_$index"]
                $qn connect $previous
            }
            incr index
        }

        # Drive scan_out from the last flop in place of the RTL's tie, through
        # the port buffer where one was added
        set out_net [$out_term getNet]
        set driver [expr {$out_net eq "NULL" ? "NULL" : [net_driver $out_net]}]
        if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            set buffer_input [[$driver getInst] findITerm A]
            set tied [$buffer_input getNet]
            $buffer_input disconnect
            $buffer_input connect $previous
        } else {
            set tied $out_net
            $out_term disconnect
            $out_term connect $previous
        }

        # Remove the tie cell once nothing else uses it
        if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
            set tie [[lindex [$tied getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tied
            }
        }

        # Every SDFH inverts from SI to QN
        set length [llength $flops]
        puts $report "chain $bit scan_in\[$bit\] scan_out\[$bit\] $port $length $length"
        foreach flop $flops {
            puts $report "  [$flop getName]"
        }
        puts [format "stitch_chains: chain %d on %s, %d flops, %.0f um between flops" $bit $port $length [expr {$span / double($dbu)}]]
        incr stitched $length
    }
}

# Put a pipeline flop at both ends of each slice chain, beside its two ports in the top's
# column. The wire between a port and a slice in the far east then has a cycle of its own in
# both modes: within the port budget of the functional mode it crossed up to 300 um and missed
# setup at SS. Each pipeline flop is a scan flop with D and SI on the same net and SE on scan_en,
# so that it passes the chain's data on in every mode, and like every SDFH it inverts.
if {$level eq "aps_top"} {
    set pipe_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
    set clock_net [[$block findBTerm clk] getNet]
    set enable_net [[$block findBTerm scan_en] getNet]
    if {$pipe_master eq "NULL" || $clock_net eq "NULL" || $enable_net eq "NULL"} {
        error "stitch_chains: no SDFHx1_ASAP7_75t_L, clk net or scan_en net for the slice chains' pipeline flops"
    }

    # Create a pipeline flop at a port's pin, reading net input and driving net output
    proc add_pipeline_flop {name master port input output clock_net enable_net} {
        set block [ord::get_db_block]
        set flop [odb::dbInst_create $block $master $name]
        foreach pin_name {D SI} {
            [$flop findITerm $pin_name] connect $input
        }
        [$flop findITerm SE] connect $enable_net
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm QN] connect $output
        lassign [port_location $port] x y
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
        return $flop
    }

    set pipeline_of [dict create]
    foreach slice_inst [$block getInsts] {
        if {[[$slice_inst getMaster] getName] ne "aps_slice"} {
            continue
        }
        regexp {(\d+)$} [$slice_inst getName] -> slice
        for {set chain 0} {$chain < 4} {incr chain} {
            set bit [expr {4 * $slice + $chain}]

            # Cut each chain next to its port, behind the port's buffer, so that the repeaters
            # that placement gave the long net stay on the flop's side towards the slice.
            # scan_in port and its buffer, then the head flop, then the net to the slice
            set in_term [$block findBTerm "scan_in\[$bit\]"]
            set slice_net [$in_term getNet]
            set port_side NULL
            foreach iterm [$slice_net getITerms] {
                if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]] && [[$iterm getInst] findITerm Y] ne "NULL"} {
                    set port_side [[$iterm getInst] findITerm Y]
                    break
                }
            }
            set head_net [odb::dbNet_create $block "scan_pipeline_in_$bit"]
            if {$port_side ne "NULL"} {
                set slice_net [$port_side getNet]
                $port_side disconnect
                $port_side connect $head_net
            } else {
                $in_term disconnect
                $in_term connect $head_net
            }
            set head [add_pipeline_flop "scan_pipeline_in_flop_$bit" $pipe_master $in_term \
                $head_net $slice_net $clock_net $enable_net]

            # the net from the slice, then the tail flop, then the scan_out port's buffer and port
            set out_term [$block findBTerm "scan_out\[$bit\]"]
            set port_net [$out_term getNet]
            set driver [net_driver $port_net]
            set tail_net [odb::dbNet_create $block "scan_pipeline_out_$bit"]
            if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                set port_side [[$driver getInst] findITerm A]
                set slice_net [$port_side getNet]
                $port_side disconnect
                $port_side connect $tail_net
            } else {
                set slice_net $port_net
                $out_term disconnect
                $out_term connect $tail_net
            }
            set tail [add_pipeline_flop "scan_pipeline_out_flop_$bit" $pipe_master $out_term \
                $slice_net $tail_net $clock_net $enable_net]
            dict set pipeline_of $bit [list $head $tail]
        }
    }
}

# Check that the slices' chains reach the top's ports through their two pipeline flops
if {$level eq "aps_top"} {
    foreach slice_inst [$block getInsts] {
        if {[[$slice_inst getMaster] getName] ne "aps_slice"} {
            continue
        }
        regexp {(\d+)$} [$slice_inst getName] -> slice
        for {set chain 0} {$chain < 4} {incr chain} {
            set bit [expr {4 * $slice + $chain}]
            lassign [dict get $pipeline_of $bit] head tail
            set loads [lsort [loads_behind_buffers [[$block findBTerm "scan_in\[$bit\]"] getNet]]]
            if {$loads ne [lsort [list [$head findITerm D] [$head findITerm SI]]]} {
                error "stitch_chains: scan_in\[$bit\] does not reach [$head getName] alone"
            }
            set loads [loads_behind_buffers [[$head findITerm QN] getNet]]
            set target [$slice_inst findITerm "scan_in\[$chain\]"]
            if {[llength $loads] != 1 || [lindex $loads 0] ne $target} {
                error "stitch_chains: [$head getName] does not reach [$slice_inst getName]/scan_in\[$chain\] alone"
            }
            set driver [driver_ahead_of_buffers [[$block findBTerm "scan_out\[$bit\]"] getNet]]
            if {$driver ne [$tail findITerm QN]} {
                error "stitch_chains: scan_out\[$bit\] is not driven by [$tail getName]"
            }
            set driver [driver_ahead_of_buffers [[$tail findITerm D] getNet]]
            if {$driver ne [$slice_inst findITerm "scan_out\[$chain\]"] || [[$tail findITerm SI] getNet] ne [[$tail findITerm D] getNet]} {
                error "stitch_chains: [$tail getName] is not fed by [$slice_inst getName]/scan_out\[$chain\]"
            }
            puts $report "slice $bit scan_in\[$bit\] scan_out\[$bit\] clk [$slice_inst getName] $chain [$head getName] [$tail getName]"
        }
    }
    puts "stitch_chains: [expr {2 * [dict size $pipeline_of]}] pipeline flops on the slices' [dict size $pipeline_of] chains"
}
close $report
puts "stitch_chains: $stitched flops on [llength [concat {*}[dict values $level_plan]]] chains of $level"
