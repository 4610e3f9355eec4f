# Sign-off of a metal-only ECO on the release's spare field. The ECO's
# folder and name come from make signoff-eco-metal (-D eco_dir, -D change).
include = ["signoff/knapweed_btu.limits.toml", "signoff/knapweed_btu.common.toml", "signoff/knapweed_btu_eco_metal.frozen.toml"]
name = "knapweed_btu_$change"
design = "$eco_dir/design.json"
patience = 3

[vars]
eco_dir = "build/eco"
change = "eco_metal"

[files]
synth = "$eco_dir/metal/synth/knapweed_btu.v"
def = "$eco_dir/metal/layout/6_final.def"
gds = "$eco_dir/metal/layout/6_final.gds"

# The release's grade and setup margin hold for the changed block
[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "period_clk_mesh_ns"
max = 1.110

[[goal]]
figure = "setup_slack_ns"
min = 0.030

# A metal-only change adds no cell. The rerouted nets stay within twice
# those of release 1.1's ECO (464, record eco-1), which also bounds how
# far the router may spread the change.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 900
