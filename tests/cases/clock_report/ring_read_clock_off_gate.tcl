# expect: FAIL: macro clock pin u_ring.g_bank[2].g_macro[1].u_ram.u_macro/rclk (clk_mesh) is behind no gate and not listed in
# A ring macro's read clock leaves its gate for the net that feeds the gate,
# which reaches clk_mesh through buffers alone, as a builder that forgot the
# gate could leave it.
set case_block [ord::get_db_block]
set case_macro [$case_block findInst {u_ring.g_bank[2].g_macro[1].u_ram.u_macro}]
set case_gate [$case_block findInst {u_ring.g_bank[2].g_macro[1].u_ram.u_rclk_gate.u_icg}]
if {$case_macro eq "NULL" || $case_gate eq "NULL"} {
  error "case: no such macro or gate in the layout"
}
set case_net [[$case_gate findITerm CLK] getNet]
set case_pin [$case_macro findITerm rclk]
$case_pin disconnect
$case_pin connect $case_net
puts "case: u_ring.g_bank\[2\].g_macro\[1\].u_ram.u_macro/rclk moved onto [$case_net getName], the clock net of its gate"
