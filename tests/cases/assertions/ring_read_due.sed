# file: rtl/btu_ring.sv
# run: +test=dr2
# expect: ring read with no beat due
# A ring bank is read every clk_mesh cycle, whether a fetch is due or not
s/bank_read\[b\] = ring_read & /bank_read[b] = 1'b1 \& /
