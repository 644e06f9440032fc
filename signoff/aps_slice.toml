include = ["signoff/aps_slice.limits.toml", "signoff/aps_slice.common.toml"]
design = "designs/aps_slice.json"

[files]
synth = "build/aps_slice/1_synth.v"
odb = "build/aps_slice/6_final.odb"
gds = "build/aps_slice/6_final.gds"
