# file: rtl/btu_packer.sv
# run: +test=dr2
# The pad bytes of a flush no longer open their window gates
s/assign window_load = window_enable;/assign window_load = window_enable \& ~pad_enable;/
