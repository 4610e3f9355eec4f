include = ["signoff/knapweed_btu.limits.toml", "signoff/knapweed_btu.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/knapweed_btu.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# Release 2.0 power on the workload run at TT. The macros' views charge
# 1.345 pJ on each edge of each clock pin, and the 2.0 layout before the
# macro clock gates drew 137.18 mW (run signoff-5). Gating the sixteen write
# clocks saves 16 x 2.85 mW x 0.75 = 34.2 mW, the sixteen read clocks
# 16 x 2.15 mW x 0.75 = 25.8 mW, and the 34 gates cost about 1 mW, which
# gives about 78 mW. The goal leaves room for twice the write traffic: with
# two of the four banks written whole each cycle, half the write clocks idle
# and the figure is 89.6 mW. The return stacks' saving is not counted.
[[goal]]
figure = "power_mw"
max = 90.0
