name,figure,value
knapweed_btu,bench_branches_per_cycle,4
knapweed_btu,bench_drain_bytes_per_mesh_cycle,32
knapweed_btu,bench_retire_to_ring_cycles,5
knapweed_btu,cell_area_um2,7414.48
knapweed_btu,core_area_um2,19820.9
knapweed_btu,die_area_um2,21061
knapweed_btu,excepted_endpoints,16282
knapweed_btu,exceptions,15
knapweed_btu,hold_slack_ns,0.009538
knapweed_btu,max_delays_ns,10.833
knapweed_btu,period_ns,0.833
knapweed_btu,power_mw,77.2455
knapweed_btu,setup_slack_ns,0.042986
knapweed_btu,synth_cells,36717
knapweed_btu,timed_endpoints,44343
knapweed_btu,wire_length_um,528856
