# A new register clocked behind the idle counter's clock gate, a domain that no spare flop is on
# expect: no unused spare flop on the clock domain
if {$case_stage eq "patch"} {
  set gate [$block findInst u_ring_ctrl.u_idle_gate.u_icg]
  set clock [[$gate findITerm GCLK] getNet]
  set data [[$gate findITerm ENA] getNet]
  dict set added case_flop DFFHQNx1_ASAP7_75t_L
  lappend connects [list case_flop CLK [$clock getName]] [list case_flop D [$data getName]]
  puts "case: register case_flop added on [$clock getName]"
}
