# file: rtl/btu_ring_ctrl.sv
# run: +test=workload
# The published write pointer goes out in binary, so 1 to 2 changes two bits
s/write_gray_next = binary_to_gray(published_q + 10'd1);/write_gray_next = published_q + 10'd1;/
