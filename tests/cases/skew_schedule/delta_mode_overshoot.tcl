# The wire from the useful-skew chain into one lane's delta_mode registers at
# 300 ps instead of a few, which delays their clock far past the balance of
# their setup slack
# expect: FAIL: u_compressor.g_lane.*overshoots

set pin [lindex [get_pins -quiet {u_compressor.g_lane[0].u_lane.delta_mode_q[0]*/CLK}] 0]
if {$pin eq ""} {
  error "no delta_mode register in the first lane"
}
set stage [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
if {[llength $stage] != 1 || ![string match delta_mode_skew_* [get_full_name $stage]]} {
  error "the first lane's delta_mode register is on no useful-skew chain"
}
set_assigned_delay -net -from $stage -to $pin 300
