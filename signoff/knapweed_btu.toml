include = ["signoff/knapweed_btu.limits.toml", "signoff/knapweed_btu.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/knapweed_btu.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# Release 3.0 is the 1.2 GHz grade. Both periods are rounded down to the
# picosecond: clk_core 0.833 ns, and clk_mesh 1.110 ns, so that the drain,
# 32 x 0.833 / 1.110 = 24.01 bytes a core cycle, stays at or above the 24
# bytes a core cycle beyond which retirement may stall (1.111 ns would give
# 23.99).
[[goal]]
figure = "period_ns"
max = 0.833

[[goal]]
figure = "period_clk_mesh_ns"
max = 1.110

# The macros have typical views only, with a 10% derate. The grade's trial
# met by +15 ps on them, too thin to release on, so the grade needs +30 ps
# of setup at SS in the functional mode, about 3.6% of the core period.
[[goal]]
figure = "setup_slack_ns"
min = 0.030

# Power on the workload run at TT with both grade clocks applied. Release
# 2.0 drew 70.95 mW at 1.06 GHz (run signoff-7). Its dynamic power scaled by
# the clock ratios (1.132 core, 1.126 mesh) gives about 78 mW, and the grade's
# trial drew 76.61 mW (run speed-1). The goal stays 2.0's, which leaves
# about 13 mW for more write traffic than the workload's.
[[goal]]
figure = "power_mw"
max = 90.0
