# Timing corners after placement

# Load the slow and fast Liberty as two corners, for setup and hold repair in one session.
# The top reads each slice view of the same corner beside the SS view that placement used.
proc read_corners {corners} {
    global macro_libs level
    define_corners {*}$corners
    foreach corner $corners {
        set libs [concat [corner_libs $corner] $macro_libs]
        if {$level eq "aps_top"} {
            lappend libs [regsub {_SS\.lib$} $::env(SLICE_LIB) _$corner.lib]
        }
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

# Read the functional SDC with scan_en (and test_mode at the top) free, so that hold is repaired
# on the shift paths too. Setup from them is cut in the flow alone, because shift mode times them at 10 ns.
proc read_flow_sdc {tree_built} {
    set ::free_test_ports 1
    set ::clock_tree_built $tree_built
    read_sdc $::env(SDC)
    set_false_path -setup -from [get_ports -quiet {scan_en test_mode}]
}

# Report setup at SS and hold at FF, to the log and to the stage's slack report
proc report_corner_slack {stage} {
    global level_dir
    set setup_wns [sta::worst_slack -max -scene SS]
    set setup_tns [sta::total_negative_slack -max -scene SS]
    set hold_wns [sta::worst_slack -min -scene FF]
    set hold_tns [sta::total_negative_slack -min -scene FF]
    set line [format "%s: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps TNS %.1f ps at FF" \
        $stage $setup_wns $setup_tns $hold_wns $hold_tns]
    puts $line
    set report [open $level_dir/reports/${stage}_slack.rpt a]
    puts $report $line
    close $report
}

# Clocks, routing layers and wire models that every stage after the tree repeats
proc restore_timing_setup {} {
    global platform_dir
    set_propagated_clock [all_clocks]
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set routing_layers [[odb::dbStringProperty_find [ord::get_db_block] routing_layers] getValue]
    set_routing_layers -signal $routing_layers -clock $routing_layers
    return $routing_layers
}

# Buffer the hold endpoints that repair_timing leaves (RSZ-0064), one BUFx2 in front of the pin a round.
# Only endpoints with 100 ps of setup slack are touched, which in practice are scan inputs.
proc buffer_hold_endpoints {stage parasitics} {
    set count 0
    for {set round 0} {$round < 4} {incr round} {
        set names {}
        foreach path_end [find_timing_paths -path_delay min -scenes FF -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
            lappend names [get_full_name [$path_end pin]]
        }
        set buffered 0
        foreach name $names {
            set pin [get_pins $name]
            if {[get_property $pin slack_max] < 100} {
                continue
            }
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name ${stage}_hold_$count -net_name ${stage}_hold_net_$count
            incr count
            incr buffered
        }
        if {$buffered == 0} {
            break
        }
        estimate_parasitics $parasitics
    }
    puts "$stage: $count hold buffers in front of endpoints"
}
