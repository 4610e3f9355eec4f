# file: rtl/btu_packer.sv
# run: +test=dr1
# expect: packet [0-9a-f]+ differs from the model|undecodable packet [0-9a-f]+ at epoch byte
# Bit 5 of the low sum picks the upper bits' increment in place of its carry,
# so the upper bits step in the wrong cycles
s/assign pointer_sum = {pointer_low\[6\] ? pointer_upper_next/assign pointer_sum = {pointer_low[5] ? pointer_upper_next/
