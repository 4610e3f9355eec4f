# expect: rule 3: case_flop/D (data input of DFFHQNx1_ASAP7_75t_L)
# The mesh chain's output joins the data cone of a new flop on clk_mesh

set block [ord::get_db_block]
set db [ord::get_db]
set second [sta::sta_to_db_inst [get_cells u_mesh_reset_sync.second_stage*]]
set chain_net [[$second findITerm QN] getNet]

set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] case_gate]
set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] case_flop]
set data_net [odb::dbNet_create $block case_data]
[$gate findITerm A] connect $chain_net
[$gate findITerm B] connect [$block findNet scan_en]
[$gate findITerm Y] connect $data_net
[$flop findITerm D] connect $data_net
[$flop findITerm CLK] connect [$block findNet clk_mesh]
puts "case: [$chain_net getName] from [$second getName] through case_gate into case_flop/D"
