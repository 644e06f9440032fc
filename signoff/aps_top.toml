include = ["signoff/aps_top.limits.toml", "signoff/aps_top.common.toml"]
design = "designs/aps_top.json"
patience = 4

[[mode]]
name = "func"
sdc = ["sdc/aps_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/aps_top.shift.sdc"]

[files]
synth = "build/aps_top/1_synth.v"
odb = "build/aps_top/6_final.odb"
gds = "build/aps_top/6_final.gds"

[[macro]]
name = "aps_slice"
lef = "build/aps_slice/aps_slice.lef"
gds = "build/aps_slice/6_final.gds"
lib = { slow = "build/aps_slice/aps_slice_SS.lib", fast = "build/aps_slice/aps_slice_FF.lib", typical = "build/aps_slice/aps_slice_TT.lib" }
