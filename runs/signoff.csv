name,figure,value
knapweed_btu,bench_branches_per_cycle,4
knapweed_btu,bench_drain_bytes_per_mesh_cycle,32
knapweed_btu,bench_retire_to_ring_cycles,5
knapweed_btu,cell_area_um2,7018.81
knapweed_btu,core_area_um2,19820.9
knapweed_btu,die_area_um2,21061
knapweed_btu,excepted_endpoints,14500
knapweed_btu,exceptions,15
knapweed_btu,hold_slack_ns,0.008873
knapweed_btu,max_delays_ns,10.943
knapweed_btu,period_ns,0.943
knapweed_btu,power_mw,142.134
knapweed_btu,setup_slack_ns,0.037565
knapweed_btu,synth_cells,39274
knapweed_btu,timed_endpoints,40490
knapweed_btu,wire_length_um,547092
knapweed_btu_eco,bench_branches_per_cycle,4
knapweed_btu_eco,bench_drain_bytes_per_mesh_cycle,32
knapweed_btu_eco,bench_retire_to_ring_cycles,5
knapweed_btu_eco,cell_area_um2,7023.55
knapweed_btu_eco,core_area_um2,19820.9
knapweed_btu_eco,die_area_um2,21061
knapweed_btu_eco,excepted_endpoints,14500
knapweed_btu_eco,exceptions,15
knapweed_btu_eco,hold_slack_ns,0.008873
knapweed_btu_eco,max_delays_ns,10.943
knapweed_btu_eco,period_ns,0.943
knapweed_btu_eco,power_mw,142.137
knapweed_btu_eco,setup_slack_ns,0.037325
knapweed_btu_eco,synth_cells,39365
knapweed_btu_eco,timed_endpoints,40490
knapweed_btu_eco,wire_length_um,547822
