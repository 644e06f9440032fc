# Macro placement

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Walk back from an instance pin to the block ports that feed it
proc feeding_ports {inst_name pin_name depth} {
    set block [ord::get_db_block]
    set frontier [list [[$block findInst $inst_name] findITerm $pin_name]]
    set seen [dict create]
    set ports {}
    for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
        set next {}
        foreach iterm $frontier {
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                lappend ports [$bterm getName]
            }
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    foreach input [[$driver getInst] getITerms] {
                        if {[$input isInputSignal]} {
                            lappend next $input
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return $ports
}

proc place_fixed {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    puts [format "  %-48s %7.3f %7.3f %s" $name $x $y $orientation]
}

if {$level eq "aps_slice"} {
    # split the table macros into uplinks 0-15 and 16-31 by the update bits they store
    set low_half {}
    set high_half {}
    foreach name [macros_of fakeregfile_128x64] {
        set ports [feeding_ports $name {wdata_in[0]} 8]
        if {[lsearch -regexp $ports {^upd_row\[([0-9]|[1-5][0-9]|6[0-3])\]$}] >= 0} {
            lappend low_half $name
        } elseif {[lsearch -glob $ports {upd_row*}] >= 0} {
            lappend high_half $name
        } else {
            puts "Warning: no update bit found for $name, placed by name"
            if {[llength $low_half] < 2} {
                lappend low_half $name
            } else {
                lappend high_half $name
            }
        }
    }
    if {[llength $low_half] != 2 || [llength $high_half] != 2} {
        error "expected two table macros for each half, got $low_half and $high_half"
    }

    # place the row below the north band, on rows and on the M4 pin tracks
    set macro_y [snap_down [expr {$die_height - $row_height - $band - $macro_halo - $macro_height}] 2.16]
    set channel_step [snap_up [expr {$macro_width + $channel}] $site_width]
    puts "Table macros, pin edges facing the two channels:"
    place_fixed [lindex $low_half 0] 0 $macro_y MY
    place_fixed [lindex $low_half 1] $channel_step $macro_y R0
    place_fixed [lindex $high_half 0] [expr {$channel_step + $back_step}] $macro_y MY
    place_fixed [lindex $high_half 1] [expr {2 * $channel_step + $back_step}] $macro_y R0
} else {
    # slices in one orientation along the south strip
    puts "Slices:"
    set index 0
    foreach name [macros_of aps_slice] {
        place_fixed $name [expr {$slice_x + $index * $slice_pitch}] $south_strip R0
        incr index
    }

    # master table stacked at the north of both columns, report queue at the south of the west one
    set masters {}
    set refreshed {}
    foreach name [macros_of fakeregfile_128x64] {
        if {[string match *u_refreshed* $name]} {
            lappend refreshed $name
        } else {
            lappend masters $name
        }
    }
    if {[llength $masters] != 4 || [llength $refreshed] != 1} {
        error "expected four master table macros and one refreshed-bit macro, got $masters and $refreshed"
    }
    set queue [macros_of fakeregfile_64x64]
    set stack_step [snap_up $macro_height 2.16]
    set upper_y [snap_down [expr {$die_height - $row_height - $macro_halo - $macro_height}] 2.16]
    set lower_y [expr {$upper_y - $stack_step}]

    # Keep the east column's macros two channel heights below the top row. They block
    # M1 to M4, and the broadcast leaves the column eastward into the north channel there.
    set channel_mouth [expr {2 * $north_channel}]
    set east_upper_y [snap_down [expr {$die_height - $row_height - $channel_mouth - $macro_halo - $macro_height}] 2.16]
    set east_lower_y [expr {$east_upper_y - $stack_step}]
    puts "Top macros, pin edges facing the logic column:"
    place_fixed [lindex $masters 0] 0 $upper_y MY
    place_fixed [lindex $masters 1] 0 $lower_y MY
    place_fixed [lindex $masters 2] $east_column_x $east_upper_y R0
    place_fixed [lindex $masters 3] $east_column_x $east_lower_y R0

    # The refreshed bits of rows g and g + 128 share a word, so the macro stands under bank 1
    # in the east column, on the same read address as both banks.
    place_fixed [lindex $refreshed 0] $east_column_x [expr {$east_lower_y - $stack_step}] R0
    place_fixed [lindex $queue 0] 0 [snap_up [expr {$south_strip + $macro_halo}] 2.16] MY
}
