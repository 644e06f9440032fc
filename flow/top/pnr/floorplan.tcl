# Floorplan

source flow/top/pnr/read_views.tcl
set start [clock seconds]

read_verilog $::env(NETLIST)
link_design $level

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# swap flops for their scan twins before the area is counted
source flow/top/scan/swap_scan_flops.tcl
swap_scan_flops scan_en

# sum standard-cell and macro area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Netlist area: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# utilization of the floorplan before repair, tree and hold buffers
set floorplan_util [expr {[info exists ::env(FLOORPLAN_UTIL)] ? $::env(FLOORPLAN_UTIL) : 0.46}]

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# shared sizes of the top: south strip, north channel, gap between slices and logic column
set south_strip 3.24
set north_channel 10.8
set slice_gap 2.16
set logic_column 48.0
set macro_width 8.36
set macro_height 33.6
set back_step [snap_up $macro_width $site_width]

if {$level eq "aps_slice"} {
    # keep the top 2:1 with its 48 um column: 2 (strip + Hs + channel + row) = 2 backs + column + 4 Ws + 3 gaps
    set core_area [expr {($cell_area + $macro_area) / $floorplan_util}]
    set aspect_offset [expr {(2 * $back_step + $logic_column + 3 * $slice_gap) / 2.0 - $south_strip - $north_channel - $row_height}]
    set slice_width [expr {(-$aspect_offset + sqrt($aspect_offset * $aspect_offset + 8.0 * $core_area)) / 4.0}]

    # macro row across the full width: FN, channel, N, FN, channel, N
    set macro_halo 0.54
    set channel_rows 14.148
    set channel [expr {max($channel_rows + 2 * $macro_halo, ($slice_width - 2 * $back_step) / 2.0 - $macro_width)}]
    set channel_step [snap_up [expr {$macro_width + $channel}] $site_width]
    set die_width [expr {2 * $channel_step + 2 * $back_step}]

    # height from area in pairs of rows, never below the macro row and its band of 14 um
    set band 14.04
    set min_height [expr {$band + $macro_height + 2 * $macro_halo + 60.0}]
    set die_height [expr {$core_area / $die_width}]
    set die_height [snap_up [expr {max($die_height, $min_height)}] [expr {2 * $row_height}]]
    puts [format "Slice: core area %.0f um2 at %.0f%%, channels %.3f um" $core_area [expr {100 * $floorplan_util}] [expr {$channel_step - $macro_width}]]

    # keep the outer rails inside the die with one row of margin at north and south
    set die_height [expr {$die_height + 2 * $row_height}]
} else {
    # slices in a row on the south strip, the top's column to their west
    set slice_master [[ord::get_db] findMaster aps_slice]
    set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
    set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
    set macro_halo 1.08

    # slice origins on a 0.432 um step, which is on the sites and on the M3 and M5 tracks
    set slice_step 0.432
    set slice_pitch [snap_up [expr {$slice_width + $slice_gap}] $slice_step]

    # die is 2:1, and the top's logic column takes the width left
    set die_height [snap_up [expr {$south_strip + $slice_height + $north_channel + $row_height}] $row_height]
    set die_width [snap_up [expr {2 * $die_height}] $slice_step]
    set slice_x [snap_down [expr {$die_width - $slice_width - 3 * $slice_pitch}] $slice_step]
    set east_column_x [snap_down [expr {$slice_x - $back_step}] $site_width]
    set logic_width [expr {$east_column_x - $back_step}]
    puts [format "Top: slice pitch %.3f um (gap %.3f), logic column %.2f um" $slice_pitch [expr {$slice_pitch - $slice_width}] $logic_width]
}

puts [format "Die: %.3f x %.3f um" $die_width $die_height]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

source flow/top/pnr/macros.tcl
source flow/top/pnr/pins.tcl

# Hold the top's logic to a fifth of the north channel. The channel carries the
# broadcast to all four slices, and the placer would otherwise pull the broadcast
# registers and their cones along it toward the middle of the slices' pins.
if {$level eq "aps_top"} {
    set channel_density 20
    set channel_y [expr {$south_strip + $slice_height}]
    create_blockage -region [list $slice_x $channel_y $die_width $die_height] -max_density $channel_density
}

# cut rows at macro keep-outs, then place taps and end caps
# rows narrower than 14 um would get no tap, so they are removed
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14.0

source flow/top/pnr/pdn.tcl

write_db $level_dir/2_floorplan.odb
write_def $level_dir/2_floorplan.def
puts [format "Floorplan done in %d s" [expr {[clock seconds] - $start}]]
