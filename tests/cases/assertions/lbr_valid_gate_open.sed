# file: rtl/btu_lbr.sv
# run: +test=resets
# The valid bits open their gate only for records, so a core reset without records keeps them
s/assign valid_load = core_reset | (count != 3'd0);/assign valid_load = (count != 3'd0);/
