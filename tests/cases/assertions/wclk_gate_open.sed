# file: rtl/btu_ring_ram.sv
# run: +test=dr1
# The write clock gate stays shut for even entries, which the macro still writes
s/assign write_gate_enable = write_enable;/assign write_gate_enable = write_enable \& write_entry[0];/
