# The stall port's register resets to "not stalled"
# expect: ^unstalled: 
s/retire_stall_n_q <= 1'b0;/retire_stall_n_q <= 1'b1;/
