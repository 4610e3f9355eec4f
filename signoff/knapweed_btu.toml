include = "signoff/knapweed_btu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/knapweed_btu.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/knapweed_btu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/knapweed_btu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/btu_probe_pkg.sv", "rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.sv"]
