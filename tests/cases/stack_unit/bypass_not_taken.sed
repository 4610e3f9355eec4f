# file: btu_return_stack
# A pop right after a push reads the RAM that is busy writing the pending
# entry, and the lanes compare its stale read data
s/read_bypass <= read & pending_valid;/read_bypass <= 1'b0;/
