# file: rtl/btu_spill.sv
# run: +test=dr4
# The fetch pointer's gate opens for a ring read only, so an error rewind leaves it ahead
s/assign fetch_load = state_clear | own_acked | (~reload & (rewind_done | ring_read));/assign fetch_load = state_clear | own_acked | (~reload \& ring_read);/
