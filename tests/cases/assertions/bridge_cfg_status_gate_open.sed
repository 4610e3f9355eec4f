# file: rtl/btu_cfg_bridge.sv
# run: +test=dr3
# The status copy's gate opens for a transfer only, so a core reset leaves mesh_ready set
s/assign cfg_status_load = status_clear | (status_take & status_seen_q);/assign cfg_status_load = status_take \& status_seen_q;/
