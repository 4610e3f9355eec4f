# expect: rule 4: case_sampler/D (data input of DFFHQNx1_ASAP7_75t_L)
# A new copy cleared by the mesh chain takes over m_axi_bready, and a flop
# on clk_mesh samples it

set block [ord::get_db_block]
set db [ord::get_db]
set second [sta::sta_to_db_inst [get_cells u_mesh_reset_sync.second_stage*]]
set chain_net [[$second findITerm QN] getNet]
set port [$block findBTerm m_axi_bready]
set old_net [$port getNet]

set tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_L] case_tie]
set high [odb::dbNet_create $block case_high]
[$tie findITerm H] connect $high
set copy [odb::dbInst_create $block [$db findMaster DFFASRHQNx1_ASAP7_75t_L] case_port_copy]
set copy_net [odb::dbNet_create $block case_copy]
[$copy findITerm RESETN] connect $chain_net
[$copy findITerm SETN] connect $high
[$copy findITerm D] connect $old_net
[$copy findITerm CLK] connect [$block findNet clk_mesh]
[$copy findITerm QN] connect $copy_net
$port disconnect
$port connect $copy_net

set sampler [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] case_sampler]
[$sampler findITerm D] connect $copy_net
[$sampler findITerm CLK] connect [$block findNet clk_mesh]
puts "case: case_port_copy drives m_axi_bready and case_sampler/D"
