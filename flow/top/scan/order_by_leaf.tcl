# Scan chain order by clock leaf

# A chain link between flops of two leaves sees the on-chip variation of both branches below their
# common buffer at FF, some 20 ps at the top, and took a hold buffer on about every second link.
# Each core chain keeps its flops, its first and last unit and its ports, and its other units are
# taken leaf by leaf, the leaves in the order in which the chain first reached them.
proc clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Remove the buffers left without a load after a link is cut
proc remove_unloaded_buffers {net} {
    set block [ord::get_db_block]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            return
        }
        set buffer [$driver getInst]
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
}

proc order_chains_by_leaf {chain_file} {
    set block [ord::get_db_block]
    set handle [open $chain_file]
    set lines [split [read $handle] "\n"]
    close $handle

    # read the chains as written at placement
    set chains [dict create]
    set clocks [dict create]
    set bit ""
    foreach line $lines {
        if {[regexp {^chain (\d+) \S+ \S+ (\S+) } $line -> bit clock]} {
            dict set clocks $bit $clock
            dict set chains $bit {}
        } elseif {[regexp {^  (\S+)$} $line -> name] && $bit ne ""} {
            dict lappend chains $bit $name
        } else {
            set bit ""
        }
    }

    set relinked 0
    set removed_before [llength [$block getInsts]]
    dict for {bit names} $chains {
        if {[dict get $clocks $bit] ne "clk"} {
            continue
        }

        # units: a synchronizer's first stage stays ahead of its second
        set units {}
        for {set index 0} {$index < [llength $names]} {incr index} {
            set name [lindex $names $index]
            if {[string match *first_stage* $name]} {
                lappend units [list $name [lindex $names [incr index]]]
            } else {
                lappend units [list $name]
            }
        }

        # group the middle units by the leaf of their first flop
        set leaves {}
        set members [dict create]
        foreach unit [lrange $units 1 end-1] {
            set leaf [clock_leaf [$block findInst [lindex $unit 0]]]
            if {![dict exists $members $leaf]} {
                lappend leaves $leaf
            }
            dict lappend members $leaf $unit
        }
        set ordered [list [lindex $units 0]]
        foreach leaf $leaves {
            lappend ordered {*}[dict get $members $leaf]
        }
        lappend ordered [lindex $units end]

        # Relink each unit to the last flop of the unit before it where that changed
        set previous_last [lindex $units 0 end]
        set old_previous [dict create]
        foreach unit $units before [concat [list {}] [lrange $units 0 end-1]] {
            dict set old_previous [lindex $unit 0] [lindex $before end]
        }
        foreach unit [lrange $ordered 1 end] {
            set head [$block findInst [lindex $unit 0]]
            if {[dict get $old_previous [lindex $unit 0]] ne $previous_last} {
                set si [$head findITerm SI]
                set old_net [$si getNet]
                $si disconnect
                set source [[[$block findInst $previous_last] findITerm QN] getNet]
                if {$source eq "NULL"} {
                    set source [odb::dbNet_create $block "scan_link_[$head getId]"]
                    [[$block findInst $previous_last] findITerm QN] connect $source
                }
                $si connect $source
                remove_unloaded_buffers $old_net
                incr relinked
            }
            set previous_last [lindex $unit end]
        }
        dict set chains $bit [concat {*}$ordered]
        puts [format "order_by_leaf: chain %d, %d flops on %d leaves" $bit [llength [concat {*}$ordered]] [llength $leaves]]
    }
    puts "order_by_leaf: $relinked links moved, [expr {$removed_before - [llength [$block getInsts]]}] scan buffers removed"

    # write the chains again in their new order, the slice chains' lines as they were
    set handle [open $chain_file w]
    set bit ""
    foreach line $lines {
        if {[regexp {^chain (\d+) } $line -> bit]} {
            puts $handle $line
            foreach name [dict get $chains $bit] {
                puts $handle "  $name"
            }
        } elseif {$line ne "" && ![regexp {^  \S+$} $line]} {
            puts $handle $line
        }
    }
    close $handle
}
