# ECO on the routed database: slew, capacitance and hold repairs from extracted wires

set sdc $::env(SDC)
set layout_dir $::env(LAYOUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl
source $flow_dir/stage_report.tcl

set_thread_count 8

source $flow_dir/libraries.tcl
read_db $layout_dir/5_power.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set fill_masters {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set drc_report $layout_dir/5_eco_drc.rpt

# One round: repairs on the extracted wires, then the nets of new, resized
# or moved cells lose their wires and are routed again. Returns the router's
# violation count.
proc eco_round {round {hold_margin 10} {edits {}}} {
  global block fill_masters drc_report platform_dir
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  if {$edits ne ""} {
    $edits
  }
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco round $round: [dict size $touched] nets rerouted"
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  filler_placement $fill_masters
  global_connect
  check_placement -verbose

  file delete -force $drc_report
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
  puts "eco round $round detailed route: $violations violations"
  return $violations
}

# Rounds until hold holds on the routed wires
# Repair at global route works on estimated wires, and on the routed ones a
# few hold buffers in front of the ring macros' mask pins came out a fraction
# of a picosecond over the slew limit, and scan_in[6] missed hold by 5.2 ps
# at FF. The extraction must go to the timer (-for_timing), or the repairs
# still see the estimates. A round is repeated while the routed result has
# less than 2 ps of hold, up to three rounds.
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  set violations [eco_round $round]
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco round %d: worst hold %.1f ps" $round $worst_hold]
  if {$violations == 0 && $worst_hold >= 2.0} {
    break
  }
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing "eco" $layout_dir/5_eco_timing.rpt
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
set electrical [utl::redirectStringEnd]
puts $electrical

# Shift mode hold
# The functional mode holds scan_en at 0, so the paths from the port into the
# scan flops and the clock gates' test enables get no hold repair above. One
# more round repairs hold with the shift mode's constraints, which time them
# from the port at each clock. It only adds delay to paths that the
# functional mode holds constant or that end on scan inputs, and the final
# stage times the functional mode again. Its margin is the functional one: at
# 12 ps it padded every path that the functional round had left between 10
# and 12 ps, which cost a thousand buffers and the setup of a return-stack
# input.
set shift_sdc [string map {_func.sdc _shift.sdc} $sdc]
if {$shift_sdc eq $sdc || ![file exists $shift_sdc]} {
  error "no shift-mode constraints beside $sdc"
}
set_mode shift
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts [format "shift mode before its round: worst hold %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]

# scan_en trunk
# The shift constraints time scan_en from each clock's mean arrival, so a
# scan flop on a later branch of clk_core sees it early from the clk_cfg and
# clk_mesh edges. That is one shortfall of some tens of picoseconds at
# thousands of scan inputs, which a chain of buffers at the port pays once,
# where repair would pad each branch. Stages go in until the worst hold from
# scan_en reaches the round's margin; shift setup has nearly 10 ns to give.
# The first stage always goes in, because scan_en switches in shift and the
# port must meet a buffer: at the grade the hold needed none, and the port
# then drove the clock gates' test enables directly.
proc scan_enable_hold {} {
  set worst 1e30
  foreach corner {ss ff} {
    foreach path [find_timing_paths -from [get_ports scan_en] -path_delay min -scenes $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
proc scan_enable_trunk {} {
  set stages 0
  set net [get_nets -of_objects [get_ports scan_en]]
  while {($stages == 0 || [scan_enable_hold] < 12.0) && $stages < 8} {
    incr stages
    set loads [get_pins -of_objects $net -filter "direction == input"]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
      -buffer_name scan_enable_trunk_${stages}_ -net_name scan_enable_trunk_net_${stages}_
  }
  puts [format "shift mode: %d trunk stages on scan_en, worst hold from scan_en %.1f ps" $stages [scan_enable_hold]]
}
set violations [eco_round shift 10 scan_enable_trunk]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts [format "shift mode after its round: worst hold %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay min -digits 1 -group_path_count 3 -format end >> $layout_dir/5_eco_timing.rpt

write_db $layout_dir/5_eco.odb

if {$violations > 0} {
  error "the ECO's detailed route left $violations violations, see $drc_report"
}
