# Pin placement

# Track grid of each pin layer: offset and pitch in um
set pin_tracks [dict create M3 {0.009 0.036} M4 {0.012 0.048} M5 {0.012 0.048}]

proc bus_bits {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[lsearch -exact $args [regsub {\[[0-9]+\]$} [$bterm getName] {}]] >= 0} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Pins are drawn at their layer's minimum width, since the router finds no legal
# access on a pin whose width is off the layer's width table (0.024 um on M3).
set pin_widths [dict create M3 0.018 M4 0.024 M5 0.024]
set pin_depth 0.144

proc pin_size {layer edge} {
    global pin_widths pin_depth
    set width [dict get $pin_widths $layer]
    return [expr {$edge eq "west" ? [list $pin_depth $width] : [list $width $pin_depth]}]
}

proc on_track {value layer} {
    global pin_tracks
    lassign [dict get $pin_tracks $layer] offset pitch
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Spread pins evenly along one edge between two coordinates, west to east or south to north
proc place_pin_row {names layers edge from to} {
    global die_width die_height
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    for {set index 0} {$index < $count} {incr index} {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [on_track [expr {$from + ($index + 0.5) * $step}] $layer]
        switch $edge {
            south {set location [list $along 0]}
            north {set location [list $along $die_height]}
            west  {set location [list 0 $along]}
        }
        place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size [pin_size $layer $edge] -force_to_die_boundary
    }
    puts [format "  %-5s %3d pins on %-7s %7.3f to %7.3f um, %.3f um apart" $edge $count $layers $from $to $step]
}

if {$level eq "aps_slice"} {
    # descriptors and decisions on the south edge in the ingress pipeline's order
    set south [concat desc_valid [bus_bits desc_data] desc_ready dec_valid [bus_bits dec_tag] [bus_bits dec_uplink]]
    place_pin_row $south M3 south 0.5 [expr {$die_width - 0.5}]

    # broadcast on the north edge, uplinks 0-15 above the west channel and 16-31 above the east one
    set lvl_bits [bus_bits lvl_level]
    set row_bits [bus_bits upd_row]
    set west_half [concat [bus_bits scan_in scan_out] scan_en rst_n [bus_bits slice_id] cfg_valid cfg_all [bus_bits cfg_slice cfg_addr cfg_data] [lrange $lvl_bits 0 47] upd_valid [bus_bits upd_group] [lrange $row_bits 0 63]]
    set east_half [concat [lrange $row_bits 64 127] [lrange $lvl_bits 48 95]]
    set middle [expr {$die_width / 2.0}]
    place_pin_row $west_half M3 north 0.5 [expr {$middle - 0.5}]
    place_pin -pin_name clk -layer M3 -location [list [on_track $middle M3] $die_height] -pin_size [pin_size M3 north] -force_to_die_boundary
    place_pin_row $east_half M3 north [expr {$middle + 0.5}] [expr {$die_width - 0.5}]
} else {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # each slice's descriptor and decision pins straight below its own
    foreach slice [macros_of aps_slice] {
        set inst [$block findInst $slice]
        set index [string index $slice end]
        set inst_x [lindex [$inst getOrigin] 0]
        set count 0
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match desc_* $pin] && ![string match dec_* $pin]} {
                continue
            }
            set port s${index}_$pin
            set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
            set x [expr {($inst_x + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
            set layer [[$box getTechLayer] getName]
            place_pin -pin_name $port -layer $layer -location [list $x 0] -pin_size [pin_size $layer south] -force_to_die_boundary
            incr count
        }
        puts [format "  south %3d pins below %s" $count $slice]
    }

    # reports and queue depths on the south edge below the top's column, alternating M3 and M5
    set first_slice_x [expr {[lindex [[$block findInst [lindex [macros_of aps_slice] 0]] getOrigin] 0] / double($dbu)}]
    set south [concat [bus_bits rpt_valid] [bus_bits rpt_data] tm_depth_valid [bus_bits tm_depth]]
    place_pin_row $south {M3 M5} south 0.5 [expr {$first_slice_x - 0.5}]

    # clocks, resets, ring and scan on the west edge between the report queue and the master table
    set west [concat [bus_bits scan_in] [bus_bits scan_out] scan_en test_mode ring_rst_n ring_clk \
        ring_in_valid [bus_bits ring_in_data] ring_out_valid [bus_bits ring_out_data] rst_n clk]
    set queue_box [[$block findInst [lindex [macros_of fakeregfile_64x64] 0]] getBBox]
    set master_y [expr {$die_height}]
    foreach name [macros_of fakeregfile_128x64] {
        set box [[$block findInst $name] getBBox]
        if {[$box xMin] == 0} {
            set master_y [expr {min($master_y, [$box yMin] / double($dbu))}]
        }
    }
    place_pin_row $west M4 west [expr {[$queue_box yMax] / double($dbu) + 1.0}] [expr {$master_y - 1.0}]
}

# every port must have a place
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place"
    }
}
