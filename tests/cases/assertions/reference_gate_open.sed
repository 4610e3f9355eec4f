# file: rtl/btu_compressor.sv
# run: +test=dr6
# A discontinuity no longer opens the gate of the reference cycle
s/assign reference_load = core_reset | discontinuity | any_valid;/assign reference_load = core_reset | any_valid;/
