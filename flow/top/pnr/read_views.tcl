# Physical and timing views

source flow/platform.tcl

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
file mkdir $level_dir/reports

# read technology and cell abstracts
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# read the slice abstract at the top
if {$level eq "aps_top"} {
    read_lef $::env(SLICE_LEF)
}

# read slow-corner Liberty for timing-driven stages
proc read_slow_corner {} {
    global macro_libs level
    foreach lib [corner_libs SS] {
        read_liberty $lib
    }
    foreach lib $macro_libs {
        read_liberty $lib
    }
    if {$level eq "aps_top" && [info exists ::env(SLICE_LIB)] && [file exists $::env(SLICE_LIB)]} {
        read_liberty $::env(SLICE_LIB)
    }
}
