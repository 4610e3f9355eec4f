# file: rtl/btu_ring_ctrl.sv
# run: +test=powerup +powerup=core_first_configured +mesh_period_ns=1.110
# expect: LOST_WORDS after power-up, core reset first, mesh side configured
# The count of a core reset that began with the key not armed is added
s/ & ~mesh_req_sync & reset_armed;/ \& ~mesh_req_sync;/
