# Revision C of the top: revision B's sources placed and routed again (Implementation plan, Revisions).
# The top has its own constraints, and the four slices are the revision B slice, reused with its
# layout, abstract, timing views and its own sign-off run.
include = ["signoff/aps_top.limits.toml", "signoff/aps_top.common.toml"]
design = "designs/aps_top_revc.json"
patience = 4

[[mode]]
name = "func"
sdc = ["sdc/aps_top_revc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/aps_top_revc.shift.sdc"]

[files]
synth = "build/revc/aps_top/1_synth.v"
odb = "build/revc/aps_top/6_final.odb"
gds = "build/revc/aps_top/6_final.gds"

# the revision B slice's abstract, layout, timing views and its own sign-off run
[[macro]]
name = "aps_slice"
lef = "build/respin/aps_slice/aps_slice.lef"
gds = "build/respin/aps_slice/6_final.gds"
lib = { slow = "build/respin/aps_slice/aps_slice_SS.lib", fast = "build/respin/aps_slice/aps_slice_FF.lib", typical = "build/respin/aps_slice/aps_slice_TT.lib" }
report = "build/signoff/aps_slice_respin/report.json"
