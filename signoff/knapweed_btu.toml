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

# cfg_phase goes to the same far retire stage as retire_stall
[[timing.port]]
name = "cfg_phase"
modes = ["func"]
output_ns = [0.0, 0.520]

# scan ports enter and leave at the south edge; in func mode they are timed
# on the clock of their chain's first or last register
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
