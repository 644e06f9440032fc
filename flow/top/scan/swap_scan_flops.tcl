# Scan flop swap

# Swap every DFFHQN for its SDFH twin under the same instance name, so that
# register names still match the RTL. The scan input stays open until the
# chains are stitched. SDFH cannot simply take the old master's place
# because it has two more pins, so each flop is rebuilt on its own nets.
proc swap_scan_flops {scan_enable_port} {
    global scan_flop_map
    set db [ord::get_db]
    set block [ord::get_db_block]

    # Find or make the scan enable net
    set enable_term [$block findBTerm $scan_enable_port]
    if {$enable_term eq "NULL"} {
        error "swap_scan_flops: no port $scan_enable_port"
    }
    set enable_net [$enable_term getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $scan_enable_port]
        $enable_term connect $enable_net
    }

    set swapped 0
    set unmatched {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(DFF[A-Z]*)(x\d+)_ASAP7_75t_(R|L|SL)$} $master_name -> family drive flavour]} {
            continue
        }
        if {![dict exists $scan_flop_map $family$drive]} {
            lappend unmatched "[$inst getName] ($master_name)"
            continue
        }
        set scan_name [dict get $scan_flop_map $family$drive]_ASAP7_75t_$flavour
        set scan_master [$db findMaster $scan_name]
        if {$scan_master eq "NULL"} {
            error "swap_scan_flops: no LEF master $scan_name"
        }

        # Note the old flop's nets and place
        set name [$inst getName]
        set nets [dict create]
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orientation [$inst getOrient]

        # Rebuild it as a scan flop
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $scan_inst setOrient $orientation
            $scan_inst setLocation {*}$location
            $scan_inst setPlacementStatus $status
        }
        incr swapped
    }

    if {[llength $unmatched] > 0} {
        error "swap_scan_flops: [llength $unmatched] flops without a scan twin, first [lindex $unmatched 0]"
    }
    puts "swap_scan_flops: $swapped flops swapped to SDFH"
    return $swapped
}
