# file: rtl/btu_return_stack.sv
# run: +test=dr6
# A discontinuity no longer opens the gate of the pointer and depth
s/assign pointer_load = core_reset | clear | push | read;/assign pointer_load = core_reset | push | read;/
