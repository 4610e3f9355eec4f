# file: rtl/btu_csr.sv
# run: +test=dr1
# The watermark gate opens for a write only, so cfg_reset leaves the register as it was
s/assign watermark_load = cfg_reset | write_watermark;/assign watermark_load = write_watermark;/
