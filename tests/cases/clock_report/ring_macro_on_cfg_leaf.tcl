# expect: FAIL: macro clock pin u_ring.g_bank[1].g_macro[2].u_ram.u_macro/wclk (clk_cfg) is behind clock gate u_clock_divider.u_gate.u_icg
# A ring macro's write clock moves onto the leaf net of a clk_cfg register,
# below the divider's gate, as a builder that looks for the nearest leaf
# driver could do.
set case_block [ord::get_db_block]
set case_macro [$case_block findInst {u_ring.g_bank[1].g_macro[2].u_ram.u_macro}]
set case_register [lindex [lsort [lmap pin [all_registers -clock clk_cfg -edge_triggered -clock_pins] \
  {get_full_name [get_property $pin instance]}]] 0]
set case_net [[[$case_block findInst $case_register] findITerm CLK] getNet]
set case_pin [$case_macro findITerm wclk]
$case_pin disconnect
$case_pin connect $case_net
puts "case: u_ring.g_bank\[1\].g_macro\[2\].u_ram.u_macro/wclk moved onto [$case_net getName], the clock net of $case_register"
