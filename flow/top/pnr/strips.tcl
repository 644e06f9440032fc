# The top's strips: keep every top net from crossing the slices' band
#
# The top's standard cells stand in the west column and in the strips south and north of the
# four slices. Between the strips, over the slices and the 2.3 um channels between them, the top
# has no placement rows, so a net with a pin in the south strip and a pin on the north side
# (the north strip, or a slice's north edge) has one stretch over the band of at least 156 um
# that no repeater can split. Global placement and the legalization of repair buffers both put
# cells there: the placer by wire length alone, the legalizer by moving a buffer from the band
# to the nearest row, which can be in either strip.
#
# keep_nets_off_band moves the cells that make such a crossing to the other side:
#   - a pin is anchored to a side when it cannot move: a slice pin (south or north edge), a port,
#     or a fixed, firm or do-not-touch cell;
#   - on a crossing net, the movable cells of one side move to the other side: to the side of the
#     net's anchors, or if the net has none, to the side that holds more of its pins (north on a tie);
#   - a moved cell with a pin to the west column goes to the column's corner on its new side, so
#     that the net's long run is up or down the column, where repeaters can stand, and the rest
#     runs along the strip; other moved cells keep their x in the strip of their new side;
#   - this repeats, since moving a cell can make its other nets cross, until nothing moves.
# A net with anchors on both sides cannot be mended by moving cells; it is counted and named.
# The caller legalizes afterwards.

# x0 y0 x1 y1 of the four slices together, in dbu
proc slice_band {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "aps_slice"} {
            lappend boxes [$inst getBBox]
        }
    }
    if {[llength $boxes] != 4} {
        error "slice_band: found [llength $boxes] aps_slice instances, expected 4"
    }
    lassign [list inf inf -inf -inf] x0 y0 x1 y1
    foreach box $boxes {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [list [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]]
}

# side of a point: W (the column, west of the band), S, N, or B (inside the band)
proc band_side {x y band} {
    lassign $band x0 y0 x1 y1
    if {$x < $x0} {
        return W
    }
    if {$y <= $y0} {
        return S
    }
    if {$y >= $y1} {
        return N
    }
    return B
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# {side anchored} of an instance pin; a slice pin takes the edge it sits on
proc iterm_side {iterm band} {
    lassign $band x0 y0 x1 y1
    set inst [$iterm getInst]
    lassign [box_centre [$iterm getBBox]] x y
    if {[[$inst getMaster] isBlock]} {
        if {[[$inst getMaster] getName] eq "aps_slice"} {
            return [list [expr {$y < ($y0 + $y1) / 2 ? "S" : "N"}] 1]
        }
        return [list [band_side $x $y $band] 1]
    }
    set status [$inst getPlacementStatus]
    set anchored [expr {$status in {FIRM LOCKED COVER} || [$inst isDoNotTouch]}]
    return [list [band_side $x $y $band] $anchored]
}

# count the pins whose cells have another pin in the column
proc column_bound {pins band max_pins} {
    set count 0
    foreach pin $pins {
        set inst [$pin getInst]
        set found 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || ![band_net_considered $net $max_pins]} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst && [lindex [iterm_side $other $band] 0] eq "W"} {
                    set found 1
                }
            }
        }
        incr count $found
    }
    return $count
}

# signal nets that the rule looks at: not supply, not a clock net, not a tree of many loads
proc band_net_considered {net max_pins} {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {clk ring_clk}} {
            return 0
        }
    }
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] <= $max_pins}]
}

proc keep_nets_off_band {{max_pins 16} {max_passes 40}} {
    set block [ord::get_db_block]
    set band [slice_band]
    lassign $band x0 y0 x1 y1
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core [$block getCoreArea]
    # targets: a row's width inside each strip, and the column's corners beside the band
    set north_y [expr {$y1 + 2 * $row_height}]
    set south_y [expr {max([$core yMin], $y0 - 5 * $row_height)}]
    set corner_x [expr {$x0 - 4000}]

    set moved_total 0
    set stuck {}
    set moved_to [dict create]
    for {set pass 1} {$pass <= $max_passes} {incr pass} {
        # crossing nets among the nets of cells in the strips
        set seen [dict create]
        set moves [dict create]
        set stuck {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            lassign [box_centre [$inst getBBox]] cx cy
            set side [band_side $cx $cy $band]
            if {$side ni {S N}} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || $net eq ""} {
                    continue
                }
                set net_name [$net getName]
                if {[dict exists $seen $net_name] || ![band_net_considered $net $max_pins]} {
                    continue
                }
                dict set seen $net_name 1
                # sort the net's pins by side
                set pins [dict create S {} N {} W {} B {}]
                set anchors [dict create S 0 N 0 W 0 B 0]
                foreach pin [$net getITerms] {
                    lassign [iterm_side $pin $band] pin_side anchored
                    dict lappend pins $pin_side $pin
                    if {$anchored} {
                        dict incr anchors $pin_side
                    }
                }
                foreach bterm [$net getBTerms] {
                    lassign [box_centre [$bterm getBBox]] bx by
                    set pin_side [band_side $bx $by $band]
                    dict incr anchors $pin_side
                }
                if {[llength [dict get $pins S]] + [dict get $anchors S] == 0 \
                        || [llength [dict get $pins N]] + [dict get $anchors N] == 0} {
                    continue
                }
                # a crossing net: choose the side that stays
                set anchored_s [dict get $anchors S]
                set anchored_n [dict get $anchors N]
                if {$anchored_s > 0 && $anchored_n > 0} {
                    lappend stuck $net_name
                    continue
                }
                if {$anchored_n > 0} {
                    set keep N
                } elseif {$anchored_s > 0} {
                    set keep S
                } elseif {[llength [dict get $pins S]] > [llength [dict get $pins N]]} {
                    set keep S
                } elseif {[llength [dict get $pins S]] < [llength [dict get $pins N]]} {
                    set keep N
                } elseif {[column_bound [dict get $pins N] $band $max_pins] > [column_bound [dict get $pins S] $band $max_pins]} {
                    # On a tie, the side whose cells also reach the column leaves, since those go to the
                    # column's corner. A repeater toward the column that the placer left in the north
                    # channel otherwise pulled the south strip's repeaters of a slice pin north with it.
                    set keep S
                } else {
                    set keep N
                }
                set leave [expr {$keep eq "N" ? "S" : "N"}]
                foreach pin [dict get $pins $leave] {
                    dict set moves [[$pin getInst] getName] $keep
                }
            }
        }
        if {[dict size $moves] == 0} {
            break
        }
        dict for {name keep} $moves {
            set inst [$block findInst $name]
            # a cell with a pin in the column goes to the column's corner on its new side
            set to_column 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || $net eq "" || ![band_net_considered $net $max_pins]} {
                    continue
                }
                foreach pin [$net getITerms] {
                    if {[$pin getInst] ne $inst && [lindex [iterm_side $pin $band] 0] eq "W"} {
                        set to_column 1
                    }
                }
                foreach bterm [$net getBTerms] {
                    lassign [box_centre [$bterm getBBox]] bx by
                    if {[band_side $bx $by $band] eq "W"} {
                        set to_column 1
                    }
                }
            }
            # A cell sent back to the side it left joins nets anchored on both sides, as a repeater
            # between a slice's south pin and a north register does; it goes to the column instead.
            if {[dict exists $moved_to $name] && [dict get $moved_to $name] ne $keep} {
                set to_column 1
            }
            dict set moved_to $name $keep
            lassign [$inst getLocation] lx ly
            set x [expr {$to_column ? $corner_x : $lx}]
            set y [expr {$keep eq "N" ? $north_y : $south_y}]
            puts [format "keep_nets_off_band: pass %d moves %s from (%.2f, %.2f) to (%.2f, %.2f)%s" $pass $name \
                [expr {$lx / 1000.0}] [expr {$ly / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
                [expr {$to_column ? ", the column's corner" : ""}]]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr moved_total
        }
    }
    if {$pass > $max_passes} {
        error "keep_nets_off_band: cells still moving after $max_passes passes"
    }
    puts "keep_nets_off_band: $moved_total cell moves in [expr {$pass - 1}] passes; [llength $stuck] nets with anchors on both sides"
    foreach name $stuck {
        puts "keep_nets_off_band: anchored on both sides, not mended: $name"
    }
    return $moved_total
}
