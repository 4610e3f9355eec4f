# expect: FAIL: enable of clock gate u_ring.g_bank[0].g_macro[3].u_ram.u_wclk_gate.u_icg comes from
# A ring macro's write clock gate opens on the macro's read enable, as a
# netlist edit that mixed up the two gates' enables could leave it.
set case_block [ord::get_db_block]
set case_gate [$case_block findInst {u_ring.g_bank[0].g_macro[3].u_ram.u_wclk_gate.u_icg}]
set case_macro [$case_block findInst {u_ring.g_bank[0].g_macro[3].u_ram.u_macro}]
if {$case_gate eq "NULL" || $case_macro eq "NULL"} {
  error "case: no such gate or macro in the layout"
}
set case_net [[$case_macro findITerm ren_in] getNet]
set case_pin [$case_gate findITerm ENA]
$case_pin disconnect
$case_pin connect $case_net
puts "case: enable of u_ring.g_bank\[0\].g_macro\[3\].u_ram.u_wclk_gate.u_icg moved onto [$case_net getName], the macro's read enable"
