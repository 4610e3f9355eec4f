# ECO on the routed database: slew, capacitance and hold repairs from extracted wires

set sdc $::env(SDC)
set layout_dir $::env(LAYOUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl
source $flow_dir/stage_report.tcl

set_thread_count 8

source $flow_dir/libraries.tcl
read_db $layout_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Drivers near their limits
# Repair at global route works on estimated wires. Sign-off extracts the
# routed ones, and a few hold buffers in front of the ring macros' mask pins
# came out a fraction of a picosecond over the slew limit. The ECO repairs
# every driver within 5% of a limit on the extracted wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set block [ord::get_db_block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5

# Hold on the extracted wires
# The retire inputs reach their capture registers through short paths whose
# hold margin at the fast corner moves by a few picoseconds between the
# estimated and the routed wires. They are repaired again here with the same
# 10 ps margin as at global route.
repair_timing -hold -hold_margin 10
detailed_placement

# Nets of new, resized or moved cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne $master} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "eco: [dict size $touched] nets rerouted"
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Fill again, then the router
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

set drc_report $layout_dir/5_eco_drc.rpt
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
puts "eco detailed route: $violations violations"

write_db $layout_dir/5_eco.odb

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing "eco" $layout_dir/5_eco_timing.rpt
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
set electrical [utl::redirectStringEnd]
puts $electrical

if {$violations > 0} {
  error "the ECO's detailed route left $violations violations, see $drc_report"
}
