# file: rtl/btu_ring_ram.sv
# run: +test=dr1
# The read clock gate stays shut for even entries, which the macro still reads
s/assign read_gate_enable = read_enable;/assign read_gate_enable = read_enable \& read_entry[0];/
