# file: rtl/btu_packer.sv
# run: +test=dr1
# The gates of lane bytes 4 to 8 never open, so the tail of a long packet is stale
s/lane_byte_load\[l\]\[j\] = (4'(j) < length\[l\]);/lane_byte_load[l][j] = (4'(j) < length[l]) \& (j < 4);/
