# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Spares of the flops' flavour, one of each kind per group
set spare_flavour [dict get $vt_suffix [lindex $synth_flavours 0]]
set spare_kinds {nand2 NAND2x1 nor2 NOR2x1 inv INVx1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 flop SDFHx1}
set spare_masters [dict create]
dict for {kind cell} $spare_kinds {
    dict set spare_masters $kind [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
}
set tie_master [$db findMaster $tie_lo_cell]

# Count the placed standard cells
set cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lappend cells $inst
    }
}
set cell_count [llength $cells]

# Size the spares at 4% of the placed cells. Clock tree, hold and timing
# repair add cells later, and the share must still be 3% on the final database.
set spare_share 0.04
set group_size [expr {[dict size $spare_kinds]}]
set group_target [expr {int(ceil($spare_share * $cell_count / $group_size))}]

# Bin the cells on a 14 um grid, so that a group placed among a bin's cells
# is within 20 um of every one of them after legalization.
set bin_size [expr {14.0 * $dbu}]
set bins [dict create]
foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend bins "[expr {int($x / $bin_size)}],[expr {int($y / $bin_size)}]" [list $x $y]
}

# Find the ungated clk leaf, the net with the most flops behind buffers alone
set leaf NULL
set leaf_flops -1
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier] > 0} {
    set frontier [lassign $frontier net]
    set flops 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[string match SDF* [$master getName]]} {
            incr flops
        } elseif {[regexp {^(BUF|CKBUF)} [$master getName]]} {
            lappend frontier [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {$flops > $leaf_flops} {
        set leaf $net
        set leaf_flops $flops
    }
}
if {$leaf_flops <= 0} {
    error "spares: no ungated clk leaf with flops"
}

# Take the scan enable that the flops already use, which is a port buffer's
# output where the port was buffered
set scan_enable NULL
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set scan_enable [[$inst findITerm SE] getNet]
        break
    }
}

# Keep each group's row of cells inside the core
set group_width [$tie_master getWidth]
dict for {kind master} $spare_masters {
    incr group_width [$master getWidth]
}
set core_east [[$block getCoreArea] xMax]

# Place groups in every bin that holds cells, more where cells are dense
set group 0
dict for {bin points} $bins {
    set count [expr {max(1, round($group_target * [llength $points] / double($cell_count)))}]
    set points [lsort -integer -index 0 $points]
    set per_group [expr {[llength $points] / double($count)}]
    for {set part 0} {$part < $count} {incr part} {
        # Put the group at the centre of its share of the bin's cells
        set share [lrange $points [expr {int($part * $per_group)}] [expr {int(($part + 1) * $per_group) - 1}]]
        set sum_x 0
        set sum_y 0
        foreach point $share {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        set x [expr {min($sum_x / [llength $share], $core_east - $group_width)}]
        set y [expr {$sum_y / [llength $share]}]

        # Tie every input low through a tie cell, so that an ECO can lift it above M1
        set tie [odb::dbInst_create $block $tie_master spare_${group}_tielo]
        set tie_net [odb::dbNet_create $block spare_${group}_low]
        [$tie findITerm L] connect $tie_net
        $tie setDoNotTouch 1
        set cursor $x
        $tie setLocation $cursor $y
        $tie setPlacementStatus PLACED
        incr cursor [[$tie getMaster] getWidth]

        dict for {kind master} $spare_masters {
            set inst [odb::dbInst_create $block $master spare_${group}_$kind]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                switch [$mterm getName] {
                    CLK {$iterm connect $leaf}
                    SE {$iterm connect $scan_enable}
                    SI {}
                    default {$iterm connect $tie_net}
                }
            }

            # Leave the flop free, because a dont_touch flop stops the tree builder
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
            $inst setLocation $cursor $y
            $inst setPlacementStatus PLACED
            incr cursor [$master getWidth]
        }
        incr group
    }
}

set spare_count [expr {$group * $group_size}]
set share [expr {100.0 * $spare_count / ($cell_count + $spare_count + $group)}]
puts [format "spares: %d groups, %d spares and %d ties, %.2f%% of %d cells, flops on %s" \
    $group $spare_count $group $share [expr {$cell_count + $spare_count + $group}] [$leaf getName]]
