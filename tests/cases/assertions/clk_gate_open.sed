# file: rtl/btu_stack_ram.sv
# run: +test=dr6
# The gate opens for pushes only, so a pop reads with the clock stopped
s/assign gate_enable = enable;/assign gate_enable = enable \& write;/
