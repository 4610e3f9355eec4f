# file: rtl/btu_packer.sv
# run: +test=dr1
# expect: undecodable packet 00 at epoch byte
# Lane 1's one-hot start never selects window byte 0, so a packet of lane 1
# that starts a window leaves its bytes out
s/lane_start_select <= lane_start_next;/lane_start_select <= lane_start_next \& ~{64'd0, 64'd0, 64'd1, 64'd0};/
