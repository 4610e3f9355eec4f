# Port slacks of the hand-off timing model in a wrapper, against the routed block

set layout_dir $::env(LAYOUT_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set check_dir $::env(CHECK_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set role $::env(MODEL_ROLE)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl

set_thread_count 4

if {$corner ni {ss ff}} {
  error "CORNER is $corner, not ss or ff"
}
if {$role ni {reference flat model}} {
  error "MODEL_ROLE is $role, not reference, flat or model"
}
set design knapweed_btu
set handoff_sdc $handoff_dir/${design}_${mode}_$corner.sdc
set model_lib $handoff_dir/${design}_${mode}_$corner.lib
foreach file [list $handoff_sdc $model_lib $handoff_dir/$design.v] {
  if {![file exists $file]} {
    error "missing $file: make handoff first"
  }
}
file mkdir $check_dir
set corner_tag _[string toupper $corner]_

# Worst setup and hold slack of every port that is not a clock, and the
# latest and earliest arrival behind every input's driver, all in ps: at the
# loads of the port's net in the flat runs, at the block's pin in the wrapper.
proc write_port_slacks {file {prefix ""}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set channel [open $file w]
  puts $channel "port\tsetup\thold\tlate\tearly"
  set count 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$prefix eq "" && [[[ord::get_db_block] findBTerm $name] getSigType] in {POWER GROUND}} {
      continue
    }
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {$name in $clock_ports} {
      set setup clock
      set hold clock
    }
    set late ""
    set early ""
    if {[get_property $port direction] eq "input"} {
      if {$prefix eq ""} {
        set net [get_nets -quiet -of_objects $port]
        set pins [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
      } else {
        set pins [get_pins $prefix$name]
      }
      set lates {}
      set earlies {}
      foreach pin $pins {
        lappend lates [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
        lappend earlies [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
      }
      if {[llength $pins] > 0} {
        set late [tcl::mathfunc::max {*}$lates]
        set early [tcl::mathfunc::min {*}$earlies]
      }
    }
    puts $channel "$name\t$setup\t$hold\t$late\t$early"
    incr count
  }
  close $channel
  puts "model check: $count ports written to $file"
}

# The routed block, timed flat as the sign-off reads it (reference) or with
# the hand-off constraints (flat)
if {$role in {reference flat}} {
  foreach lib $lib_files {
    read_liberty [string map [list _SS_ $corner_tag] $lib]
  }
  read_db $layout_dir/6_final.odb
  read_spef $layout_dir/6_final_$corner.spef
  set ::clock_tree_built 1
  if {$role eq "reference"} {
    read_sdc constraints/${design}_$mode.sdc
  } else {
    read_sdc $handoff_sdc
  }
  set_propagated_clock [all_clocks]
  write_port_slacks $check_dir/${role}_${mode}_$corner.tsv
  exit
}

# The model in a wrapper that passes every port straight through
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
foreach lib $lib_files {
  if {![string match *fake* [file tail $lib]]} {
    read_liberty [string map [list _SS_ $corner_tag] $lib]
  }
}
read_liberty $model_lib

set declarations {}
set connections {}
set channel [open $handoff_dir/$design.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  } elseif {[regexp {^\s*endmodule} $line]} {
    break
  }
}
close $channel
if {[llength $connections] == 0} {
  error "no port declarations found in $handoff_dir/$design.v"
}
set wrapper $check_dir/wrapper_${mode}_$corner.v
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join [lmap connection $connections {regsub {^\.(\w+).*} $connection {\1}}] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $design u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design}_wrapper

# Wrapper constraints: the hand-off constraints, with each generated clock
# added on its master's port, since the gate it sits on is inside the model.
# The derates stay, because the model's delays carry none, apart from those
# of the macros, which are inside the model as well.
set wrapper_sdc $check_dir/wrapper_${mode}_$corner.sdc
set source [open $handoff_sdc]
set target [open $wrapper_sdc w]
set text ""
set generated {}
foreach line [split [read $source] "\n"] {
  append text $line "\n"
  if {![info complete $text]} {
    continue
  }
  set command [string trim $text]
  set text ""
  if {[regexp {^set_timing_derate\M.*get_lib_cells} $command]} {
    continue
  }
  if {[regexp {^create_generated_clock\M} $command]} {
    if {![regexp {\-name (\w+)} $command -> clock] || ![regexp {\-source \[get_ports (\w+)\]} $command -> master]} {
      error "generated clock not understood: $command"
    }
    regsub {\[get_pins [^\]]+\]$} $command "-add \[get_ports $master\]" command
    lappend generated $clock $master
  } elseif {[regexp {get_(pins|cells|nets|lib_cells)\M} $command]} {
    error "the wrapper has no inner objects for: $command"
  }
  puts $target $command
}
# Every arc of the model hangs on the block's clock pin, where a generated
# clock and its master now meet; each port keeps to the clock of its budget.
foreach {clock master} $generated {
  puts $target "set_false_path -from \[get_clocks $clock\] -to \[get_clocks $master\]"
  puts $target "set_false_path -from \[get_clocks $master\] -to \[get_clocks $clock\]"
}
close $source
close $target
read_sdc $wrapper_sdc
write_port_slacks $check_dir/model_${mode}_$corner.tsv u_block/

# Comparison
# The tolerance is derived, not chosen. The model lumps each port's net into
# one pin capacitance, so the drivers that the constraints put on the ports
# see another load than in the flat run. We bound that by the difference in
# arrival behind the drivers, worst over the data inputs plus worst over the
# clocks; in the flat run it also holds the wire to the first loads, which
# the model's arcs hold as well, so the bound is on the safe side. Between its
# table points the model is read by linear interpolation, whose error is at
# most h^2/8 times the curvature of the table over an interval of width h;
# that is taken from the tables over the slews and loads that occur at the
# block's pins. The numbers of the hand-off constraints are rounded to 0.01 ps.
proc read_slacks {file} {
  if {![file exists $file]} {
    error "missing $file: run the $file session first"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if {[lindex $lines 0] ne "port\tsetup\thold\tlate\tearly" || [llength $lines] < 2} {
    error "$file holds no port slacks"
  }
  set table {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
      error "line not understood in $file: $line"
    }
    lassign $fields port setup hold late early
    foreach value [list $setup $hold] {
      if {![string is double -strict $value] && $value ni {INF clock}} {
        error "slack not understood in $file: $line"
      }
    }
    dict set table $port [list $setup $hold $late $early]
  }
  return $table
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e30}
}

set model [read_slacks $check_dir/model_${mode}_$corner.tsv]
set flat [read_slacks $check_dir/flat_${mode}_$corner.tsv]
set reference [read_slacks $check_dir/reference_${mode}_$corner.tsv]

# Driver differences at the inputs and the clocks
set data_drive 0.0
set clock_drive 0.0
dict for {port values} $flat {
  if {![dict exists $model $port]} {
    continue
  }
  lassign $values setup hold late early
  lassign [dict get $model $port] - - model_late model_early
  if {![finite $late] || ![finite $early] || ![finite $model_late] || ![finite $model_early]} {
    continue
  }
  set difference [expr {max(abs($model_late - $late), abs($model_early - $early))}]
  if {$setup eq "clock"} {
    set clock_drive [expr {max($clock_drive, $difference)}]
  } else {
    set data_drive [expr {max($data_drive, $difference)}]
  }
}

# Interpolation error over the slews and loads at the block's pins
set slew_range 0.0
set load_range {}
foreach pin [get_pins u_block/*] {
  if {[get_property $pin direction] eq "input"} {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[finite $slew]} {
        set slew_range [expr {max($slew_range, $slew)}]
      }
    }
  } else {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend load_range [get_property $net capacitance]
    }
  }
}
set load_low [tcl::mathfunc::min {*}$load_range]
set load_high [tcl::mathfunc::max {*}$load_range]

# Largest h^2/8 |f''| of one table row over the intervals that meet the range
proc row_error {points values low high} {
  set worst 0.0
  set count [llength $points]
  for {set index 0} {$index < $count - 1} {incr index} {
    set left [lindex $points $index]
    set right [lindex $points $index+1]
    if {$right < $low || $left > $high} {
      continue
    }
    set curvature 0.0
    foreach first [list [expr {$index - 1}] $index] {
      if {$first < 0 || $first + 2 >= $count} {
        continue
      }
      lassign [lrange $points $first $first+2] x0 x1 x2
      lassign [lrange $values $first $first+2] y0 y1 y2
      set second [expr {2.0 * (($y2 - $y1) / ($x2 - $x1) - ($y1 - $y0) / ($x1 - $x0)) / ($x2 - $x0)}]
      set curvature [expr {max($curvature, abs($second))}]
    }
    set worst [expr {max($worst, ($right - $left) ** 2 / 8.0 * $curvature)}]
  }
  return $worst
}

set channel [open $model_lib]
set liberty [read $channel]
close $channel
set templates {}
foreach {- name body} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{([^\}]*)\}} $liberty] {
  set axes {}
  foreach number {1 2} {
    if {[regexp "variable_$number : (\\w+);" $body -> variable]
        && [regexp "index_$number\\(\"(\[^\"\]*)\"\\)" $body -> points]} {
      lappend axes $variable [split $points ,]
    }
  }
  dict set templates $name $axes
}
set interpolation 0.0
set tables 0
foreach {- template body} [regexp -all -inline {(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{\s*values\(([^;]*)\);} $liberty] {
  if {![dict exists $templates $template]} {
    continue
  }
  set rows [lmap row [regexp -all -inline {"[^"]*"} $body] {split [string trim $row {"}] ,}]
  set axes [dict get $templates $template]
  set ranges {}
  foreach {variable points} $axes {
    if {[string match *capacitance* $variable]} {
      lappend ranges [list $points $load_low $load_high]
    } else {
      lappend ranges [list $points 0.0 $slew_range]
    }
  }
  set error 0.0
  lassign [lindex $ranges 0] points low high
  set along_first 0.0
  if {[llength $ranges] == 1} {
    set along_first [row_error $points [lindex $rows 0] $low $high]
  } else {
    for {set column 0} {$column < [llength [lindex $rows 0]]} {incr column} {
      set along_first [expr {max($along_first, [row_error $points [lmap row $rows {lindex $row $column}] $low $high])}]
    }
    lassign [lindex $ranges 1] points low high
    set along_second 0.0
    foreach row $rows {
      set along_second [expr {max($along_second, [row_error $points $row $low $high])}]
    }
    set along_first [expr {$along_first + $along_second}]
  }
  set interpolation [expr {max($interpolation, $along_first)}]
  incr tables
}
if {$tables == 0} {
  error "no delay or constraint table read from $model_lib"
}
set rounding 0.01
set tolerance [expr {$data_drive + $clock_drive + $interpolation + $rounding}]
puts [format "model check %s %s: tolerance %.2f ps = drivers %.2f (data) + %.2f (clocks) + interpolation %.2f (%d tables, slews to %.1f ps, loads %.1f to %.1f fF) + rounding %.2f" \
  $mode $corner $tolerance $data_drive $clock_drive $interpolation $tables $slew_range $load_low $load_high $rounding]

# Ports that the hand-off constraints bound without clock latency: an arc to
# the block's clock pin has that latency taken off, so no slack compares.
set unbounded {}
set channel [open $handoff_sdc]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_max_delay\M.*-ignore_clock_latency.*-from \[get_ports \{?([^\]\}]*)\}?\]} $line -> patterns]} {
    foreach port [get_ports $patterns] {
      lappend unbounded [get_full_name $port]
    }
  }
}
close $channel

# Hand-off constraints against the sign-off's: the same at the inputs, and at
# the outputs at most the clock spread at the reference register more
# pessimistic, since a number can't share the launch register's clock path.
set spread 0.0
set channel [open $handoff_sdc]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^#\s+clk\w*\s+\S+\s+(-?[\d.]+)\s+(-?[\d.]+)$} $line -> early late]} {
    set spread [expr {max($spread, $late - $early)}]
  }
}
close $channel

set failures {}
set compared 0
set untimed {}
set groups {}
dict for {port values} $flat {
  lassign $values setup hold
  if {$setup eq "clock"} {
    continue
  }
  if {![dict exists $model $port]} {
    lappend failures "$port is missing in the wrapper"
    continue
  }
  if {$port in $unbounded} {
    continue
  }
  regsub {\[\d+\]$} $port {} group
  foreach check {setup hold} index {0 1} {
    set flat_slack [lindex $values $index]
    set model_slack [lindex [dict get $model $port] $index]
    set reference_slack [lindex [dict get $reference $port] $index]
    if {$flat_slack eq "INF" && $model_slack eq "INF"} {
      if {$check eq "setup"} {
        lappend untimed $port
      }
      continue
    }
    if {$flat_slack eq "INF" || $model_slack eq "INF"} {
      lappend failures "$port $check: flat $flat_slack, model $model_slack"
      continue
    }
    incr compared
    set difference [expr {$model_slack - $flat_slack}]
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s: model %.2f ps against flat %.2f ps, %+.2f ps is over the tolerance" \
        $port $check $model_slack $flat_slack $difference]
    }
    if {$reference_slack eq "INF"} {
      lappend failures "$port $check: flat $flat_slack, sign-off constraints INF"
    } elseif {$reference_slack - $flat_slack < -$rounding || $reference_slack - $flat_slack > $spread + $rounding} {
      lappend failures [format "%s %s: hand-off constraints give %.2f ps against the sign-off's %.2f ps" \
        $port $check $flat_slack $reference_slack]
    }
    set key [list $group $check]
    if {![dict exists $groups $key]} {
      dict set groups $key [list $flat_slack $model_slack $reference_slack $difference]
    } else {
      lassign [dict get $groups $key] worst_flat worst_model worst_reference worst_difference
      dict set groups $key [list [expr {min($worst_flat, $flat_slack)}] [expr {min($worst_model, $model_slack)}] \
        [expr {min($worst_reference, $reference_slack)}] \
        [expr {abs($difference) > abs($worst_difference) ? $difference : $worst_difference}]]
    }
  }
}

puts [format "%-16s %-5s %10s %10s %10s %8s" group check sign-off flat model model-flat]
foreach key [lsort [dict keys $groups]] {
  lassign [dict get $groups $key] worst_flat worst_model worst_reference worst_difference
  puts [format "%-16s %-5s %10.2f %10.2f %10.2f %+8.2f" {*}$key $worst_reference $worst_flat $worst_model $worst_difference]
}
puts "not compared, bounded without clock latency: [lsort $unbounded]"
puts "untimed in both: [lsort $untimed]"
if {$compared == 0} {
  lappend failures "no port slack compared"
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "model check $mode $corner: $compared slacks within [format %.2f $tolerance] ps"
puts "model check $mode $corner: pass"
