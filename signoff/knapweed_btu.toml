include = ["signoff/knapweed_btu.limits.toml", "signoff/knapweed_btu.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/knapweed_btu.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# Release 2.0 power on the workload run at TT: 7.1% below release 1.1's
# 142.14 mW (run eco-1), the sum of the plan's estimates per change (LBR
# clock 4 mW, LBR toggling 3 mW, other gated banks 2 mW, downsizing and
# threshold recovery after routing 2 mW)
[[goal]]
figure = "power_mw"
max = 132.0
