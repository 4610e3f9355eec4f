# file: rtl/btu_compress_lane.sv
# run: +test=dr6
# expect: return that hits the return stack was sent with a target
# The lane ignores the bypass flag and compares the RAM's stale read data for
# a return right after its call
s/assign stack_match = stack_bypass ? pending_match_q : (stack_data == target_q);/assign stack_match = (stack_data == target_q);/
