# file: rtl/btu_ring_ctrl.sv
# run: +test=dr6
# A handshake clear no longer opens the gate of the published write pointer
s/assign write_published_load = publish_clear | publish_step;/assign write_published_load = publish_step;/
