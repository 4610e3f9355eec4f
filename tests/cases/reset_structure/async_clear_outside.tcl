# expect: rule 1: case_cleared_flop/RESETN (asynchronous set or clear of DFFASRHQNx1_ASAP7_75t_L)
# A new flop on clk_core cleared by the core chain, as the control port's
# handshake registers are, but driving no port

set block [ord::get_db_block]
set db [ord::get_db]
set second [sta::sta_to_db_inst [get_cells u_core_reset_sync.second_stage*]]
set chain_net [[$second findITerm QN] getNet]

set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] case_tie]
set high [odb::dbNet_create $block case_high]
[$tie findITerm H] connect $high
set flop [odb::dbInst_create $block [$db findMaster DFFASRHQNx1_ASAP7_75t_L] case_cleared_flop]
[$flop findITerm RESETN] connect $chain_net
[$flop findITerm SETN] connect $high
[$flop findITerm D] connect $high
[$flop findITerm CLK] connect [$block findNet clk_core]
puts "case: case_cleared_flop cleared by [$chain_net getName] from [$second getName]"
