# Setup and hold slack per corner, printed and written to a report per stage

proc report_stage_timing {stage report_file} {
  set lines {}
  foreach corner {ss ff} {
    foreach {delay check} {max setup min hold} {
      set worst ""
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      set failing [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      if {$worst eq ""} {
        error "$stage: no $check path found at corner $corner"
      }
      lappend lines [format "%s timing: %-2s %-5s WNS %8.1f ps TNS %10.1f ps, %d endpoints failing" \
        $stage $corner $check $worst $total [llength $failing]]
    }
  }
  lassign [gate_enable_timing $stage] gate_lines worst_enable
  lappend lines {*}$gate_lines
  set channel [open $report_file w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
  report_check_types -max_slew -max_capacitance -violators >> $report_file
  report_checks -path_delay max -scenes ss -to $worst_enable -fields {slew cap fanout} -digits 1 >> $report_file
  foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      >> $report_file
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      >> $report_file
  }
}

# Clock gate enables at the slow corner, as a class of their own
# An integrated gate samples its enable against the clock at its own input,
# which comes earlier than at its registers, so these paths can fail while
# the rest meet. The divider's gate counts among them.
proc gate_enable_timing {stage} {
  set gates [get_cells -quiet -filter "is_clock_gate == 1" *]
  set enable_pins [get_pins -quiet -of_objects $gates -filter "lib_pin_name == ENA"]
  if {[llength $enable_pins] == 0} {
    error "$stage: no clock gate enable pin found"
  }
  set paths [find_timing_paths -path_delay max -scenes ss -to $enable_pins -group_path_count 100000 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "$stage: none of [llength $enable_pins] clock gate enables is timed at ss"
  }
  # An enable can be timed from more than one clock, and counts once
  set worst ""
  set endpoint_slacks {}
  foreach path $paths {
    set slack [get_property $path slack]
    set name [get_full_name [get_property $path endpoint]]
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
    if {![dict exists $endpoint_slacks $name] || $slack < [dict get $endpoint_slacks $name]} {
      dict set endpoint_slacks $name $slack
    }
  }
  set total 0.0
  set failing 0
  dict for {name slack} $endpoint_slacks {
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set endpoint [get_property $worst endpoint]
  set lines [list \
    [format "%s timing: ss gate-enable WNS %8.1f ps TNS %10.1f ps, %d endpoints failing, %d of %d gates timed" \
      $stage [get_property $worst slack] $total $failing [dict size $endpoint_slacks] [llength $enable_pins]] \
    [format "%s timing: ss gate-enable worst from %s to %s" \
      $stage [get_full_name [get_property $worst startpoint]] [get_full_name $endpoint]]]
  return [list $lines $endpoint]
}

# Hold buffers against the cell area, which the specification holds under 10%
proc report_hold_buffers {stage} {
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  puts [format "%s: %d hold buffers, %.1f um2, %.2f%% of %.1f um2 of cells" \
    $stage $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
}
