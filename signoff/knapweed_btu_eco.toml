include = ["signoff/knapweed_btu.limits.toml", "signoff/knapweed_btu.common.toml", "signoff/knapweed_btu_eco.frozen.toml"]
name = "knapweed_btu_eco"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/knapweed_btu.v"
def = "build/eco/layout/6_final.def"
gds = "build/eco/layout/6_final.gds"

# Size of the ECO, derived in the run record of the ECO
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 600
