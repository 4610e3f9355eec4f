include = ["signoff/knapweed_btu.limits.toml", "signoff/knapweed_btu.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/knapweed_btu.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"
