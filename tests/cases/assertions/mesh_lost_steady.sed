# file: rtl/btu_spill.sv
# run: +test=resets
# The count loads on every edge of the acknowledge, so it moves while the
# core side can sample it
s/assign mesh_lost_load = serve_clear & ~mesh_reset;/assign mesh_lost_load = (serve_clear | mesh_ack_q) \& ~mesh_reset;/
