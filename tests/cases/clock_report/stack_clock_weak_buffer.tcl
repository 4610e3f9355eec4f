# expect: FAIL: macro clock pin u_compressor.g_stack[0].u_return_stack.u_stack_ram.u_ram/clk slew
# The last buffer before the first return stack's clock pin becomes a BUFx2,
# whose edge at that pin is over the limit at the slow corner.
set case_pin [get_pins {u_compressor.g_stack[0].u_return_stack.u_stack_ram.u_ram/clk}]
set case_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $case_pin] -filter "direction == output"]]
replace_cell $case_driver BUFx2_ASAP7_75t_L
puts "case: [get_full_name $case_driver] is now a BUFx2_ASAP7_75t_L"
