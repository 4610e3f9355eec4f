# file: rtl/btu_ring_ctrl.sv
# run: +test=resets
# survivor: no run of the bench checks the stall output while core reset is asserted (every run passes); the four-state reset check catches it (reset-check-cases, btu_ring_ctrl)
# The port's inverted stall register resets to 1, so the stall output is low
# through a core reset
s/retire_stall_n_q <= 1'b0;/retire_stall_n_q <= 1'b1;/
