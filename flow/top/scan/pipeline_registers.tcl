# The slice chains' pipeline registers at the top

# Return {in BIT} or {out BIT} for a slice chain's pipeline register, else an empty list.
# Synthesis names the tail register (scan_pipeline_out in the RTL) after the scan_out port that it drives.
proc pipeline_register {name} {
    if {[regexp {^scan_pipeline_in\\?\[(\d+)\\?\]} $name -> bit]} {
        return [list in $bit]
    }
    if {[regexp {^scan_out\\?\[(\d+)\\?\]\$_DFF} $name -> bit] && $bit < 16} {
        return [list out $bit]
    }
    return {}
}

# Put each pipeline register on the row beside its scan port, at the core's west edge, and
# hold it there (FIRM) through global placement, so that the placer's repeaters go on the
# long nets between the registers and the slices and not between a register and its port.
# Returns the registers, which the caller sets PLACED again for legalization.
proc place_pipeline_registers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set placed {}
    foreach inst [$block getInsts] {
        set found [pipeline_register [$inst getName]]
        if {$found eq {}} {
            continue
        }
        lassign $found side bit
        set box [[$block findBTerm "scan_$side\[$bit\]"] getBBox]
        set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {max(0, ($port_y - [$core yMin]) / $row_height)}]
        $inst setLocation [$core xMin] [expr {[$core yMin] + $row * $row_height}]
        $inst setPlacementStatus FIRM
        lappend placed $inst
    }
    if {[llength $placed] != 32} {
        error "place_pipeline_registers: found [llength $placed] of the 32 pipeline registers of the slice chains"
    }
    return $placed
}
