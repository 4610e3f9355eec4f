# file: rtl/btu_return_stack.sv
# run: +test=dr6
# A second push in a row no longer opens the gate of the pending registers
s/assign pending_load = push;/assign pending_load = push \& ~pending_valid;/
