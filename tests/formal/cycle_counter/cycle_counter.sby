[options]
mode prove

[engines]
abc pdr

[script]
read_slang btu_capture.sv btu_capture_v2_0.sv cycle_counter_equal.sv --top cycle_counter_equal
prep -top cycle_counter_equal

[files]
btu_capture.sv
btu_capture_v2_0.sv
cycle_counter_equal.sv
