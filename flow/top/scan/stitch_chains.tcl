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

# Order the top's flops by the clock tap that the tree will give them, then along rows within
# each tap's region. A link between two taps sees their whole skew at FF, where a link within one
# sees only its leaves', so the chains cross between taps a few times each and no more. The regions
# are those of the tree stage: four bands of the west column, and north and south of each slice.
proc tap_order {insts band} {
    set block [ord::get_db_block]
    set slice_edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "aps_slice"} {
            lappend slice_edges [[$inst getBBox] xMin]
            set slice_box [$inst getBBox]
        }
    }
    set slice_edges [lsort -integer $slice_edges]
    set slice_middle [expr {([$slice_box yMin] + [$slice_box yMax]) / 2}]
    set die_height [[$block getDieArea] yMax]

    # Go from the south strips east to west, up the column, then along the north strips, so that no
    # link crosses a slice: the repair's buffers on such a wire would stand over the slice.
    set region_order {south3 south2 south1 south0 column0 column1 column2 column3 north0 north1 north2 north3}
    set members [dict create]
    foreach inst $insts {
        lassign [[$inst findITerm CLK] getAvgXY] found x y
        if {$x < [lindex $slice_edges 0]} {
            set region column[expr {min(3, 4 * $y / $die_height)}]
        } else {
            set column -1
            foreach edge $slice_edges {
                if {$x > $edge} {
                    incr column
                }
            }
            set region [expr {$y > $slice_middle ? "north" : "south"}]$column
        }
        dict lappend members $region $inst
    }
    set ordered {}
    foreach region $region_order {
        if {[dict exists $members $region]} {
            lappend ordered {*}[snake_order [dict get $members $region] $band]
        }
    }
    if {[llength $ordered] != [llength $insts]} {
        error "tap_order: [llength $ordered] of [llength $insts] flops fall in a tap region"
    }
    return $ordered
}

source flow/top/scan/pipeline_registers.tcl

# Collect the scan flops of each clock port
set flops_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [pipeline_register [$inst getName]] ne {}} {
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
puts $report "# slice bit scan_in scan_out clock instance chain pipeline_flops pipeline_inversions"
set stitched 0

dict for {port chain_bits} $level_plan {
    # Order flops by tap and location, each first stage directly ahead of its second
    set units {}
    set order [expr {$level eq "aps_top" && $port eq "clk" ? "tap_order" : "snake_order"}]
    foreach inst [$order [dict get $flops_of $port] $band] {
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

# Each slice chain passes a pipeline register of the RTL beside each of its two ports in the
# top's column (scan_pipeline_in, and scan_pipeline_out under the name of its scan_out port),
# where placement held them. They stay off the top's own chains: each gets SI on its D pin's
# net, so that it passes the chain's data on in every mode.
# Return the ITerms that a net reaches through buffers and inverters, with the inversions on the
# way, as a list of {ITerm inversions} pairs; a pipeline flop is passed through its QN.
proc reach_through_repeaters {net {inversions 0}} {
    set reached {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend reached {*}[reach_through_repeaters [[$inst findITerm Y] getNet] $inversions]
        } elseif {[regexp {^INV} $master]} {
            lappend reached {*}[reach_through_repeaters [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        } else {
            lappend reached [list $iterm $inversions]
        }
    }
    return $reached
}

# Return the inversions from a net through buffers and inverters to a port, or -1
proc reach_port {net port {inversions 0}} {
    foreach bterm [$net getBTerms] {
        if {$bterm eq $port} {
            return $inversions
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set step [expr {[regexp {^INV} $master] ? 1 : [regexp {^(BUF|HB)} $master] ? 0 : -1}]
        if {$step >= 0} {
            set found [reach_port [[$inst findITerm Y] getNet] $port [expr {$inversions + $step}]]
            if {$found >= 0} {
                return $found
            }
        }
    }
    return -1
}

if {$level eq "aps_top"} {
    set pipeline_of [dict create]
    foreach inst [$block getInsts] {
        set found [pipeline_register [$inst getName]]
        if {$found ne {}} {
            dict set pipeline_of [lindex $found 1] [lindex $found 0] $inst
        }
    }
    if {[dict size $pipeline_of] != 16} {
        error "stitch_chains: pipeline registers found for [dict size $pipeline_of] of the 16 slice chains"
    }
    dict for {bit sides} $pipeline_of {
        foreach side {in out} {
            if {![dict exists $sides $side]} {
                error "stitch_chains: no $side pipeline register of chain $bit"
            }
            set flop [dict get $sides $side]
            if {![string match SDFH* [[$flop getMaster] getName]]} {
                error "stitch_chains: [$flop getName] is no scan flop"
            }
            set si [$flop findITerm SI]
            $si disconnect
            $si connect [[$flop findITerm D] getNet]
        }
    }
}

# Check that each slice chain runs from its scan_in port through the head register to the slice,
# and from the slice through the tail register to its scan_out port, and count its inversions
if {$level eq "aps_top"} {
    foreach slice_inst [$block getInsts] {
        if {[[$slice_inst getMaster] getName] ne "aps_slice"} {
            continue
        }
        regexp {(\d+)$} [$slice_inst getName] -> slice
        for {set chain 0} {$chain < 4} {incr chain} {
            set bit [expr {4 * $slice + $chain}]
            set head [dict get $pipeline_of $bit in]
            set tail [dict get $pipeline_of $bit out]
            set path_inversions 0
            foreach {from expected} [list \
                    [[$block findBTerm "scan_in\[$bit\]"] getNet] [$head findITerm D] \
                    [[$head findITerm QN] getNet] [$slice_inst findITerm "scan_in\[$chain\]"] \
                    [[$slice_inst findITerm "scan_out\[$chain\]"] getNet] [$tail findITerm D]] {
                set reached [reach_through_repeaters $from]
                set pins [lmap entry $reached {lindex $entry 0}]
                if {[lsort $pins] ne [lsort [concat $expected [expr {[[$expected getMTerm] getName] eq "D" ? [[$expected getInst] findITerm SI] : {}}]]]} {
                    error "stitch_chains: chain $bit: [$from getName] does not reach [[$expected getInst] getName] alone"
                }
                incr path_inversions [lindex $reached 0 1]
            }
            set tail_net [[$tail findITerm QN] getNet]
            set port_inversions [reach_port $tail_net [$block findBTerm "scan_out\[$bit\]"]]
            if {[llength [reach_through_repeaters $tail_net]] != 0 || $port_inversions < 0} {
                error "stitch_chains: chain $bit: [$tail getName] does not drive scan_out\[$bit\] alone"
            }
            incr path_inversions $port_inversions
            # each SDFH inverts from D or SI to QN
            set inversions [expr {($path_inversions + 2) % 2}]
            puts $report "slice $bit scan_in\[$bit\] scan_out\[$bit\] clk [$slice_inst getName] $chain 2 $inversions"
        }
    }
    puts "stitch_chains: 32 pipeline registers on the slices' 16 chains"
}
close $report
puts "stitch_chains: $stitched flops on [llength [concat {*}[dict values $level_plan]]] chains of $level"
