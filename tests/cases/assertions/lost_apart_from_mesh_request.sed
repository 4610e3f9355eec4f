# file: rtl/btu_ring_ctrl.sv
# run: +test=dr5 +then=lost_overlap
# The core reset's count is added even when a mesh request has reached the
# core side, so resets that meet leave a count
s/assign pending_add = (lost_window_q == 4'd1) & ~lost_drop_q & ~mesh_req_sync & reset_armed;/assign pending_add = (lost_window_q == 4'd1) \& reset_armed;/
