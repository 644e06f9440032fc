# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "aps_slice"} {
    # M5 straps at 2.16 um put four VDD and four VSS straps over every 8.36 um macro
    define_pdn_grid -name core -voltage_domains CORE -pins M5
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.576
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}

    # join the macros' M4 supply strips to every strap that crosses them
    define_pdn_grid -name table -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {0 0 0 0}
    add_pdn_connect -grid table -layers {M4 M5}
} else {
    # M5 over the top's own rows and macros, M6 and M7 over the whole die
    define_pdn_grid -name core -voltage_domains CORE -pins M7
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.576
    # M6 pairs every 3.24 um carry the report queue's and the table's SRAM current across to the M7 straps
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 3.24 -offset 1.08
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.16
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # V6 cuts at pdngen's default pitch break the spacing rule
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

    # join the SRAMs' M4 strips to M5, and each slice's M5 straps to every M6 strap above them
    # double the M5 straps over each SRAM, whose 8.6 mW enters at the middle of its M4 strips
    define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -voltage_domains CORE -halo {0 0 0 0}
    add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
    add_pdn_connect -grid sram -layers {M4 M5}
    add_pdn_connect -grid sram -layers {M5 M6}
    define_pdn_grid -name slice -macro -cells aps_slice -voltage_domains CORE -halo {0 0 0 0}
    add_pdn_connect -grid slice -layers {M5 M6}
}

pdngen

# drop the rail ends that pdngen turns into pins where rows meet the die edge, so that only the straps are supply pins
set supply_pin_layer [expr {$level eq "aps_slice" ? "M5" : "M7"}]
foreach net_name {VDD VSS} {
    foreach bpin [[[ord::get_db_block] findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                odb::dbBox_destroy $box
            }
        }
    }
}
