# Fill and detailed route

set sdc $::env(SDC)
set layout_dir $::env(LAYOUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl
source $flow_dir/stage_report.tcl

set_thread_count 8

source $flow_dir/libraries.tcl
read_db $layout_dir/4_global_route.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Fill
# Decap and filler cells go in ahead of the router, which then sees their M1
# shapes; placed after it, decaps can break spacing to the wires. Each
# threshold flavor has its own implant layer and its own fill.
set fill_masters {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Detailed route
set drc_report $layout_dir/5_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}
puts "detailed route: $violations violations"

# The technology LEF of the kit has no antenna rules, so this finds nothing
# unless the rules change.
set antenna_violations [check_antennas]
puts "detailed route: $antenna_violations antenna violations"

# The database goes out before extraction, which drops the router's patches
write_db $layout_dir/5_route.odb

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing "detailed route" $layout_dir/5_route_timing.rpt

if {$violations > 0 || $antenna_violations > 0} {
  error "detailed route left $violations violations and $antenna_violations antenna violations, see $drc_report"
}
