# file: rtl/btu_capture.sv
# run: +test=dr1
# expect: packet [0-9a-f]+ differs from the model
# The low byte's carry is registered one edge late, so the upper bits step
# one cycle after the low byte wraps
s/low_carry_q <= (cycle_count\[7:0\] == 8'hfe);/low_carry_q <= (cycle_count[7:0] == 8'hff);/
