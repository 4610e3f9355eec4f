# Modes, macros, ports, allowances and crossings of knapweed_btu, shared by
# the sign-off of each release

[[mode]]
name = "func"
sdc = ["constraints/knapweed_btu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/knapweed_btu_shift.sdc"]

# The layout uses a copy of the kit's abstract whose M4 supply stripes end
# at the obstruction (made by flow/trim_macro_lef.py)
[[macro]]
name = "fakeregfile_128x64"
lef = "build/views/fakeregfile_128x64.lef"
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

# The slave answers every access with OKAY, and accesses are whole words
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite access completes with OKAY; unmapped addresses read 0"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words; the byte address bits are ignored"

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after a first placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_core_reset_sync.sample_first_stage"]
reason = "core reset, asynchronous at the pin: two stages set by the pin and released on the second edge clear the port handshake registers, and two stages that sample the pin give the domain its reset, asserted and released on a clock edge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_mesh_n"]
to = ["u_mesh_reset_sync.first_stage", "u_mesh_reset_sync.second_stage", "u_mesh_reset_sync.sample_first_stage"]
reason = "mesh reset, asynchronous at the pin: two stages set by the pin and released on the second edge clear the AXI4 port copies, and two stages that sample the pin give the domain its reset, asserted and released on a clock edge"

# In shift mode scan_en is free, so a capture cycle can see a reset released
# through the same synchronizers
[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_core_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_core_reset_sync.sample_first_stage"]
reason = "core reset in test mode, through the core domain's two synchronizers"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_mesh_n"]
to = ["u_mesh_reset_sync.first_stage", "u_mesh_reset_sync.second_stage", "u_mesh_reset_sync.sample_first_stage"]
reason = "mesh reset in test mode, through the mesh domain's two synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_ctrl.write_gray_q", "u_spill.release_gray_q"]
reason = "published ring pointers in Gray code, one word per edge, so one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_ctrl.core_req_q", "u_ring_ctrl.core_ack_q", "u_spill.mesh_req_q", "u_spill.mesh_ack_q"]
reason = "four-phase levels of the reset handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_ctrl.flush_flag_q", "u_ring_ctrl.retire_stall_q"]
reason = "levels that only start bursts early; a sample one edge late delays a burst by a cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_spill.mesh_lost_q"]
reason = "lost-word count loaded on the edge that raises the mesh acknowledge and at no other time, not even by a mesh reset (assertion mesh_lost_steady, proved); the core side takes it one edge after it first sees the acknowledge high"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.settings_req_q", "u_cfg_bridge.settings_ack_q", "u_cfg_bridge.status_req_q", "u_cfg_bridge.status_ack_q"]
reason = "four-phase levels of the settings and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.hold_base_q", "u_cfg_bridge.hold_size_log2_q", "u_cfg_bridge.hold_read_offset_q", "u_cfg_bridge.hold_write_offset_q", "u_cfg_bridge.hold_clear_q"]
reason = "settings held stable while the request is up; the mesh side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.hold_status_offset_q", "u_cfg_bridge.hold_status_ready_q", "u_cfg_bridge.hold_status_resp_q", "u_cfg_bridge.hold_status_error_offset_q", "u_cfg_bridge.hold_status_error_q"]
reason = "status held stable while the request is up; the cfg side loads it on the synchronized request"
