[tasks]
window
read
bounded

[options]
window: mode prove
window: depth 4
read: mode prove
read: depth 4
bounded: mode bmc
bounded: depth 5

[engines]
smtbmc yices

[script]
window: read_slang ICGx1_ASAP7_75t_L.sv btu_clock_gate.sv btu_lbr.sv btu_lbr_shift_v1_1.sv lbr_window_equal.sv --top lbr_window_equal
read: read_slang -D CHECK_READS -D WINDOW_PROVED ICGx1_ASAP7_75t_L.sv btu_clock_gate.sv btu_lbr.sv btu_lbr_shift_v1_1.sv lbr_window_equal.sv --top lbr_window_equal
bounded: read_slang -D CHECK_READS -D NO_WINDOW ICGx1_ASAP7_75t_L.sv btu_clock_gate.sv btu_lbr.sv btu_lbr_shift_v1_1.sv lbr_window_equal.sv --top lbr_window_equal
prep -top lbr_window_equal
flatten
formalff -declockgate
opt_clean

[files]
ICGx1_ASAP7_75t_L.sv
btu_clock_gate.sv
btu_lbr.sv
btu_lbr_shift_v1_1.sv
lbr_window_equal.sv
