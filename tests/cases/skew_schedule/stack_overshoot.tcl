# The wire from the useful-skew chain into the second return stack's gate at
# 60 ps instead of a few, which delays the macro's launch past the balance of
# its setup slack
# expect: FAIL: u_compressor.g_stack\[1\].* overshoots

set gate_clock [get_pins {u_compressor.g_stack[1].u_return_stack.u_stack_ram.u_clk_gate.u_icg/CLK}]
set stage [get_pins -of_objects [get_nets -of_objects $gate_clock] -filter "direction == output"]
if {[llength $stage] != 1 || ![string match return_stack_skew_* [get_full_name $stage]]} {
  error "the second return stack's gate is on no useful-skew chain"
}
set_assigned_delay -net -from $stage -to $gate_clock 60
