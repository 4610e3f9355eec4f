[tasks]
stack_0
stack_1
packets
bounded

[options]
stack_0: mode prove
stack_0: depth 1
stack_1: mode prove
stack_1: depth 1
packets: mode prove
packets: depth 2
bounded: mode bmc
bounded: depth 10

[engines]
smtbmc yices

[script]
stack_0: read_slang -D CHECK_STACK=0 -D CHECK_ALONE ICGx1_ASAP7_75t_L.sv ICGx8DC_ASAP7_75t_L.sv fakeram_32x46.sv btu_clock_gate.sv btu_macro_clock_gate.sv btu_stack_ram.sv btu_return_stack.sv btu_compress_lane.sv btu_compressor.sv btu_stack_ram_v2_0.sv btu_return_stack_v2_0.sv btu_compress_lane_v2_0.sv btu_compressor_v2_0.sv return_stack_equal.sv --top return_stack_equal
stack_1: read_slang -D CHECK_STACK=1 -D CHECK_ALONE ICGx1_ASAP7_75t_L.sv ICGx8DC_ASAP7_75t_L.sv fakeram_32x46.sv btu_clock_gate.sv btu_macro_clock_gate.sv btu_stack_ram.sv btu_return_stack.sv btu_compress_lane.sv btu_compressor.sv btu_stack_ram_v2_0.sv btu_return_stack_v2_0.sv btu_compress_lane_v2_0.sv btu_compressor_v2_0.sv return_stack_equal.sv --top return_stack_equal
packets: read_slang ICGx1_ASAP7_75t_L.sv ICGx8DC_ASAP7_75t_L.sv fakeram_32x46.sv btu_clock_gate.sv btu_macro_clock_gate.sv btu_stack_ram.sv btu_return_stack.sv btu_compress_lane.sv btu_compressor.sv btu_stack_ram_v2_0.sv btu_return_stack_v2_0.sv btu_compress_lane_v2_0.sv btu_compressor_v2_0.sv return_stack_equal.sv --top return_stack_equal
bounded: read_slang -D NO_INVARIANTS ICGx1_ASAP7_75t_L.sv ICGx8DC_ASAP7_75t_L.sv fakeram_32x46.sv btu_clock_gate.sv btu_macro_clock_gate.sv btu_stack_ram.sv btu_return_stack.sv btu_compress_lane.sv btu_compressor.sv btu_stack_ram_v2_0.sv btu_return_stack_v2_0.sv btu_compress_lane_v2_0.sv btu_compressor_v2_0.sv return_stack_equal.sv --top return_stack_equal
prep -top return_stack_equal
memory_map
flatten
formalff -declockgate
opt_clean

[files]
ICGx1_ASAP7_75t_L.sv
ICGx8DC_ASAP7_75t_L.sv
fakeram_32x46.sv
btu_clock_gate.sv
btu_macro_clock_gate.sv
btu_stack_ram.sv
btu_return_stack.sv
btu_compress_lane.sv
btu_compressor.sv
btu_stack_ram_v2_0.sv
btu_return_stack_v2_0.sv
btu_compress_lane_v2_0.sv
btu_compressor_v2_0.sv
return_stack_equal.sv
