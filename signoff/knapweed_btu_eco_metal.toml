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
