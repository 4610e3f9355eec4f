# Timing of a trial at one layout stage, at the slow corner: slack by clock,
# failing paths by class, cell area and the SLVT share. At placement it can
# first repair setup with ideal clocks (TRIAL_REPAIR=1) and write the
# repaired database as 2_place_repaired.odb; the flow's own stages repair
# only once the clock trees are built. At global route the routes are made
# again with the flow's layer settings, since the database keeps none.
# Classes take the endpoints below TRIAL_SLACK_PS (0 if not set); the named
# paths of flow/speed_paths.tsv are reported whatever their slack.

set sdc $::env(SDC)
set layout_dir $::env(LAYOUT_DIR)
set stage $::env(TRIAL_STAGE)
set repair [expr {[info exists ::env(TRIAL_REPAIR)] && $::env(TRIAL_REPAIR) eq "1"}]
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl
source $flow_dir/path_classes.tcl

set_thread_count 8

if {$stage ni {2_place 3_cts 4_global_route 6_final}} {
  error "TRIAL_STAGE is $stage, not 2_place, 3_cts, 4_global_route or 6_final"
}
if {$repair && $stage ne "2_place"} {
  error "TRIAL_REPAIR applies at placement only"
}
source $flow_dir/libraries.tcl
read_db $layout_dir/$stage.odb
if {$stage ne "2_place"} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$stage ne "2_place"} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# The routed layout is timed on the wires extracted by the flow's last stage
proc estimate {stage} {
  if {$stage eq "6_final"} {
    extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  } elseif {$stage eq "4_global_route"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Standard cells (macros, taps and fill aside): count, area, SLVT share
proc cell_figures {title} {
  set count 0
  set slvt 0
  set area 0.0
  set slvt_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    incr count
    set area [expr {$area + $cell_area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
      set slvt_area [expr {$slvt_area + $cell_area}]
    }
  }
  puts [format "%s: %d cells, %.1f um2, SLVT %d cells (%.2f%%), %.1f um2" \
    $title $count $area $slvt [expr {100.0 * $slvt / $count}] $slvt_area]
}

# The layer adjustments are read from the flow's global-route stage, so that
# the two stay the same.
proc flow_layer_adjustments {script} {
  set channel [open $script]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_global_routing_layer_adjustment\s+\S+\s+\S+$} $line]} {
      eval $line
      incr count
    }
  }
  close $channel
  if {$count == 0} {
    error "no layer adjustment found in $script"
  }
  return $count
}

if {$stage eq "4_global_route"} {
  puts "trial: [flow_layer_adjustments $flow_dir/global_route.tcl] layer adjustments from global_route.tcl"
  global_route
}
estimate $stage
set title "trial $stage"
cell_figures "$title cells"
report_clock_slack "$title setup ss" ss
if {$repair} {
  repair_timing -setup -setup_margin 0
  detailed_placement
  estimate $stage
  set title "trial $stage repaired"
  cell_figures "$title cells"
  report_clock_slack "$title setup ss" ss
  write_db $layout_dir/2_place_repaired.odb
}
set slack_ps [expr {[info exists ::env(TRIAL_SLACK_PS)] ? $::env(TRIAL_SLACK_PS) : 0}]
report_named_paths "$title named ss" ss $flow_dir/speed_paths.tsv
report_path_classes "$title classes ss" ss $slack_ps
