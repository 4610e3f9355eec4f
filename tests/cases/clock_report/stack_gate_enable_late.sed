# A schedule that puts the second return stack's gate in front of its clock
# pin, with the gate's enable 5 ps late at the slow corner
# expect: ^FAIL: enable of clock gate u_compressor\.g_stack\[1\]\.u_return_stack\.u_stack_ram\.u_clk_gate\.u_icg misses setup by 5\.0 ps
$a\
clk_core	u_compressor.g_stack[1].u_return_stack.u_stack_ram.u_ram/clk	u_compressor.g_stack[1].u_return_stack.u_stack_ram.u_clk_gate.u_icg	0.0	0.0	100.0	100.0	100.0	100.0	-5.0	20.0
