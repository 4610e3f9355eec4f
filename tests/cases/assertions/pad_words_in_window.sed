# file: rtl/btu_ring_ctrl.sv
# run: +test=overlap_pads +mesh_period_ns=1.110
# expect: two words of pad bytes
# A mesh request in the lost-word window or the settle starts the pad words
s/assign marker_begin = mesh_request_seen & live & (lost_window_q == 4'd0);/assign marker_begin = mesh_request_seen \& (clear_state == CLEAR_IDLE);/
