# file: rtl/btu_spill.sv
# run: +test=dr2
# The burst length ignores the words left to the 512-byte boundary
s/assign length_next = (shorter < boundary_clip_q) ? shorter : boundary_clip_q;/assign length_next = shorter;/
