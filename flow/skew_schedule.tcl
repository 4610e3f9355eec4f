# Skew schedule of a routed layout: every clock pin behind a useful-skew
# chain of the clock-tree stage, its offset at each corner, the slack on
# either side, and the clock gate on the chain where there is one

set layout_dir $::env(CHECK_LAYOUT_DIR)
set corner $::env(CORNER)
set mode_sdc $::env(SDC)
set work_table $::env(SCHEDULE_WORK)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl

# One corner a session: with both loaded, the fast view takes slow delays.
# The slow session measures offsets and setup, the fast one offsets and hold,
# and writes the schedule.
if {$corner ni {ss ff}} {
  error "CORNER is $corner, not ss or ff"
}
set corner_tag _[string toupper $corner]_
foreach lib $lib_files {
  read_liberty [string map [list _SS_ $corner_tag] $lib]
}
set database $layout_dir/6_final.odb
if {[info exists ::env(LAYOUT_DB)]} {
  set database $::env(LAYOUT_DB)
}
# An empty SPEF estimates the wires from the placement, for earlier stages
set spef $layout_dir/6_final_$corner.spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
read_db $database
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $spef
}

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

proc mid_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "[get_full_name $pin] has no rising clock arrival"
  }
  expr {($early + $late) / 2.0}
}

# Worst slack over an instance's data pins in one direction
proc worst_slack {inst direction property} {
  set result ""
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne $direction || [get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$result eq "" || $slack < $result} {
      set result $slack
    }
  }
  if {$result eq ""} {
    error "[get_full_name $inst] has no timed $direction pin"
  }
  return $result
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# Enable pin of a clock gate, in the timer
proc gate_enable {gate} {
  get_pins [$gate getName]/ENA
}

# Chains: the router names each stage GROUP_skew_INDEX_stageN_ and appends
# a number. A clock gate on a chain counts as a stage, and a chain can fan
# out to several, as to the gates of both return stacks.
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {![regexp {^(.+)_skew_([0-9]+)_stage1_[0-9]*$} [$inst getName] -> group index]} {
    continue
  }
  set chain_input [get_pins [$inst getName]/A]
  set pending [list [list [output_net $inst] ""]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set lib_cell [lindex [get_lib_cells -quiet */[[$load getMaster] getName]] 0]
      if {[regexp "^${group}_skew_${index}_stage\[0-9\]+_" [$load getName]]} {
        lappend pending [list [output_net $load] $gate]
        continue
      }
      if {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
        lappend pending [list [output_net $load] $load]
        continue
      }

      # A gate stands where every other pin has its leaf buffer, so its own
      # delay is no part of the offset
      set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      set offset [expr {[mid_arrival $pin] - [mid_arrival $chain_input]}]
      if {$gate ne ""} {
        set offset [expr {$offset - [mid_arrival [get_pins [$gate getName]/GCLK]] \
          + [mid_arrival [get_pins [$gate getName]/CLK]]}]
      }
      set clocks [get_property $pin clocks]
      lappend rows [list [get_name [lindex $clocks 0]] [get_full_name $pin] $offset [get_property $pin instance] $gate]
    }
  }
}
if {[llength $rows] == 0} {
  error "no useful-skew chain in the layout"
}

set failures 0
if {$corner eq "ss"} {
  set channel [open $work_table w]
  foreach row [lsort -index 1 $rows] {
    lassign $row clock pin offset inst gate
    set slack_in [worst_slack $inst input slack_max]
    set slack_out [worst_slack $inst output slack_max]

    # The gate samples its enable at the delayed edge. Its setup slack is
    # kept, because a pin whose gate misses it must hang ungated.
    set gate_name -
    set gate_setup -
    set gate_text ""
    if {$gate ne ""} {
      set gate_name [string map {\\ {}} [$gate getName]]
      set slack [get_property [gate_enable $gate] slack_max]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "enable of clock gate $gate_name is not timed"
      }
      set gate_setup [format %.1f $slack]
      set gate_text ", gate $gate_name enable setup $gate_setup ps"
    }

    # The delayed edge captures the incoming paths later and launches the
    # outgoing ones later, so without it the slack in would be smaller and
    # the slack out larger by the offset.
    set plain_in [expr {$slack_in - $offset}]
    set plain_out [expr {$slack_out + $offset}]
    puts $channel [join [list $clock $pin $gate_name [format %.1f $offset] \
      {*}[lmap slack [list $slack_in $plain_in $slack_out $plain_out] {format %.1f $slack}] $gate_setup] "\t"]
    puts [format "skew schedule ss: %s offset %.1f ps, setup in %.1f ps (%.1f without), out %.1f ps (%.1f without)%s" \
      $pin $offset $slack_in $plain_in $slack_out $plain_out $gate_text]

    # Overshoot: a delay that leaves the outgoing paths the worse side has
    # taken more from them than the incoming paths needed
    if {$offset > 0 && $slack_out < $slack_in} {
      puts [format "FAIL: %s overshoots, setup out %.1f ps is below setup in %.1f ps" $pin $slack_out $slack_in]
      incr failures
    }
  }
  close $channel
} else {
  set channel [open $work_table]
  set slow_rows [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  # Hold at a gate's enable counts with the macro's inputs, because the
  # delayed edge tightens it the same way
  set fast {}
  foreach row $rows {
    lassign $row clock pin offset inst gate
    set hold_slack [worst_slack $inst input slack_min]
    if {$gate ne ""} {
      set slack [get_property [gate_enable $gate] slack_min]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "enable of clock gate [$gate getName] is not timed"
      }
      set hold_slack [expr {min($hold_slack, $slack)}]
    }
    dict set fast $pin [list $offset $hold_slack]
  }

  # A failed run leaves the previous schedule in place
  set schedule_file $::env(SKEW_SCHEDULE)
  set schedule [open $schedule_file.new w]
  puts $schedule "# Generated by flow/skew_schedule.tcl ($::env(SCHEDULE_COMMAND)) from $layout_dir"
  puts $schedule [join {clock pin gate offset_ss_ps offset_ff_ps ss_setup_in_ps ss_setup_in_no_offset_ps
    ss_setup_out_ps ss_setup_out_no_offset_ps ss_gate_enable_setup_ps ff_hold_slack_ps} "\t"]
  foreach line $slow_rows {
    set fields [split $line "\t"]
    if {[llength $fields] != 9} {
      puts "FAIL: line of $work_table not understood: $line"
      incr failures
      continue
    }
    lassign $fields clock pin gate offset_ss slack_in plain_in slack_out plain_out gate_setup
    if {![dict exists $fast $pin]} {
      puts "FAIL: $pin is behind a chain at ss only"
      incr failures
      continue
    }
    lassign [dict get $fast $pin] offset_ff hold_slack
    dict unset fast $pin
    puts $schedule [join [list $clock $pin $gate $offset_ss [format %.1f $offset_ff] \
      $slack_in $plain_in $slack_out $plain_out $gate_setup [format %.1f $hold_slack]] "\t"]
    puts [format "skew schedule ff: %s offset %.1f ps, hold %.1f ps" $pin $offset_ff $hold_slack]
    if {$hold_slack < 0} {
      puts "FAIL: $pin misses hold at ff"
      incr failures
    }
  }
  close $schedule
  foreach pin [dict keys $fast] {
    puts "FAIL: $pin is behind a chain at ff only"
    incr failures
  }
  if {$failures == 0} {
    file rename -force $schedule_file.new $schedule_file
  } else {
    file delete $schedule_file.new
  }
}
if {$failures > 0} {
  exit 1
}
puts "skew schedule $corner: [llength $rows] pins"
