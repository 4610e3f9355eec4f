# expect: rule 2: case_first_stage/D (data input of DFFHQNx1_ASAP7_75t_L)
# A first stage named as a synchronizer's samples rst_core_n on clk_mesh

set block [ord::get_db_block]
set db [ord::get_db]
set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] case_first_stage]
[$flop findITerm D] connect [$block findNet rst_core_n]
[$flop findITerm CLK] connect [$block findNet clk_mesh]
puts "case: rst_core_n into case_first_stage/D on clk_mesh"
