include = ["signoff/aps_top.limits.toml", "signoff/aps_top.common.toml"]
design = "designs/aps_top_respin.json"
patience = 4

[[mode]]
name = "func"
sdc = ["sdc/aps_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/aps_top.shift.sdc"]

[files]
synth = "build/respin/aps_top/1_synth.v"
odb = "build/respin/aps_top/6_final.odb"
gds = "build/respin/aps_top/6_final.gds"

# the respin slice's abstract, layout, timing views and its own sign-off run
[[macro]]
name = "aps_slice"
lef = "build/respin/aps_slice/aps_slice.lef"
gds = "build/respin/aps_slice/6_final.gds"
lib = { slow = "build/respin/aps_slice/aps_slice_SS.lib", fast = "build/respin/aps_slice/aps_slice_FF.lib", typical = "build/respin/aps_slice/aps_slice_TT.lib" }
report = "build/signoff/aps_slice_respin/report.json"

# revision B changes wires and vias above M1 only, on the signed-off base top
[frozen]
start = "build/aps_top/6_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]
# A spare gate's output has no pin via in the base: the change adds a VIA12 on each of its thirteen
# gates' outputs, and the router added one on a spare XOR2 input of a tie net that it rerouted.
# The frozen check counts a VIA12 as a change of M1, since its pad lies on M1. Each pad lies inside the
# pin's own M1, so the M1 mask is unchanged: scripts/gds_xor.py finds no difference through M1.
except = ["drop_seen_drop_n", "drop_seen_keep_n", "drop_seen_next", "drop_seen_read_access_n", "drop_seen_read_held",
          "drop_seen_read_held_n", "drop_seen_read_next", "drop_seen_status_bit", "drop_seen_status_read",
          "drop_seen_status_read_n", "own_read_3_next", "own_read_3_next_n", "status_address_n",
          "spare_11_low"]
reason = "metal-only respin: every cell, its place and every shape through M1 stay as in the base; the listed nets' new VIA12 pads lie inside their pins' M1, which the GDS XOR through M1 confirms"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
