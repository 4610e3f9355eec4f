# expect: FAIL: macro clock pin u_compressor.g_stack[0].u_return_stack.u_stack_ram.u_ram/clk slew
# The first return stack's clock gate becomes an ICGx1, whose edge at the
# macro's clock pin is over the limit at the slow corner.
set case_gate [get_cells {u_compressor.g_stack[0].u_return_stack.u_stack_ram.u_clk_gate.u_icg}]
if {[llength $case_gate] != 1} {
  error "case: no clock gate at the first return stack"
}
replace_cell $case_gate ICGx1_ASAP7_75t_L
puts "case: [get_full_name $case_gate] is now an ICGx1_ASAP7_75t_L"
