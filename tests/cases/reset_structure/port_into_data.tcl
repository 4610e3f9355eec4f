# expect: rule 2: case_port_sampler/D (data input of DFFHQNx1_ASAP7_75t_L)
# rst_core_n straight into the data input of a new flop on clk_core

set block [ord::get_db_block]
set db [ord::get_db]
set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] case_port_sampler]
[$flop findITerm D] connect [$block findNet rst_core_n]
[$flop findITerm CLK] connect [$block findNet clk_core]
puts "case: rst_core_n into case_port_sampler/D"
