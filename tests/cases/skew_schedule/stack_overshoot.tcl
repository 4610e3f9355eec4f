# The last buffer of the return stack 1 chain at 100 ps instead of about
# 60 ps, which delays the macro's launch past the balance of its setup slack
# expect: FAIL: u_compressor.g_stack\[1\].* overshoots

set stage [get_cells -quiet return_stack_skew_1_stage2_*]
if {[llength $stage] != 1} {
  error "no single last stage on the return stack 1 chain"
}
set stage_name [get_full_name $stage]
set_assigned_delay -cell -from [get_pins $stage_name/A] -to [get_pins $stage_name/Y] 100
