include = ["signoff/aps_slice.limits.toml", "signoff/aps_slice.common.toml"]
design = "designs/aps_slice_respin.json"

[files]
synth = "build/respin/aps_slice/1_synth.v"
odb = "build/respin/aps_slice/6_final.odb"
gds = "build/respin/aps_slice/6_final.gds"

# revision B changes wires and vias above M1 only, on the signed-off base slice
[frozen]
start = "build/aps_slice/6_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1"]
reason = "metal-only respin: every cell, its place and every shape through M1 stay as in the base"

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
