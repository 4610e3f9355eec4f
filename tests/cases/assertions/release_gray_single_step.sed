# file: rtl/btu_spill.sv
# run: +test=workload
# The published release pointer goes out in binary, so 1 to 2 changes two bits
s/release_gray_q <= binary_to_gray(published_q + 10'd1);/release_gray_q <= published_q + 10'd1;/
