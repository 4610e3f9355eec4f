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

# Hold buffers that the routed wires no longer need
# Repair before routing pads hold on estimated wires and clock arrivals, and
# on the routed design many of those buffers sit on paths with far more hold
# slack than the margin (five buffers in front of a ring macro's mask input
# with 92 ps at FF, in the first layout with macro gates). A hold buffer goes
# when the hold slack at its output, less its own delay, keeps hold_keep. The
# repair of the same round then pads whatever fell under its margin.
proc recover_hold_buffers {hold_keep} {
  global block
  set names [lsort [lmap inst [$block getInsts] {
    expr {[string match hold* [$inst getName]] ? [$inst getName] : [continue]}}]]
  set removed 0
  foreach name $names {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      continue
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set values {}
    foreach {pin property} [list $output slack_min $input arrival_min_rise $output arrival_min_rise \
        $input arrival_min_fall $output arrival_min_fall] {
      lappend values [get_property $pin $property]
    }
    lassign $values slack rise_in rise_out fall_in fall_out
    set timed 1
    foreach value $values {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        set timed 0
      }
    }
    if {!$timed} {
      continue
    }
    set delay [expr {max($rise_out - $rise_in, $fall_out - $fall_in)}]
    if {$slack - $delay >= $hold_keep} {
      remove_buffers $name
      incr removed
    }
  }
  puts "hold buffer recovery: $removed of [llength $names] removed"
}

# One round: repairs on the extracted wires, then the nets of new, resized
# or moved cells lose their wires and are routed again. Returns the router's
# violation count.
proc eco_round {round {hold_margin 10}} {
  global block fill_masters drc_report platform_dir
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  if {$round == 1} {
    recover_hold_buffers 15.0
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
  # Nets whose wires a removal took off
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
      dict set touched [$net getName] $net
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
# stage times the functional mode again. The margin is 2 ps above the
# functional one, since sign-off read shift hold about 2 ps below this timer.
set shift_sdc [string map {_func.sdc _shift.sdc} $sdc]
if {$shift_sdc eq $sdc || ![file exists $shift_sdc]} {
  error "no shift-mode constraints beside $sdc"
}
set_mode shift
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts [format "shift mode before its round: worst hold %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
set violations [eco_round shift 12]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts [format "shift mode after its round: worst hold %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay min -digits 1 -group_path_count 3 -format end >> $layout_dir/5_eco_timing.rpt

write_db $layout_dir/5_eco.odb

if {$violations > 0} {
  error "the ECO's detailed route left $violations violations, see $drc_report"
}
