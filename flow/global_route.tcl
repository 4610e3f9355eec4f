# Global route and timing repair on the routes

set sdc $::env(SDC)
set layout_dir $::env(LAYOUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl
source $flow_dir/stage_report.tcl

set_thread_count 8

source $flow_dir/libraries.tcl
read_db $layout_dir/3_cts.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Layers
# M1 carries the cells' pins only. M2 loses most to the rails' vias and the
# pin access of dense rows, M3 some. Above that the straps are blockages
# already. The packer and window register in the middle region crowd the
# horizontal layers while the vertical ones stay under 40% full, so M4 and M6
# keep more of their tracks than M5 and M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.20

global_route -congestion_report_file $layout_dir/4_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing "global route, before repair" $layout_dir/4_global_route_unrepaired.rpt

# Repair on the routes, at both corners
# Extraction reads slews up to 7% above the estimates on the routes, so
# repair keeps a tenth of each limit in hand. The scan enable is constant
# under case analysis, so the timer gives its tree no slew at all, while
# sign-off holds that tree to the slew limit too: it is freed for the repair
# of limits, and the SDC read again after it.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
read_sdc $sdc
repair_timing -setup -setup_margin 30
# Setup repair aims at 30 ps and hold repair keeps it, as at the tree stage.
repair_timing -hold -hold_margin 10 -setup_margin 30
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/4_congestion_repaired.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage_timing "global route" $layout_dir/4_global_route_timing.rpt
report_hold_buffers "global route"

write_db $layout_dir/4_global_route.odb
