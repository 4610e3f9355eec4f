# file: rtl/btu_ring_ctrl.sv
# run: +test=dr1
# expect: retirement held back for too long
# The port's register holds the stall itself rather than its inverse
s/retire_stall_n_q <= ~stall_next;/retire_stall_n_q <= stall_next;/
