# Clock insertion delay and skew per domain, at one corner and mode

set layout_dir $::env(CHECK_LAYOUT_DIR)
set corner $::env(CORNER)
set mode_sdc $::env(MODE_SDC)
set mode [lindex [split [file rootname [file tail $mode_sdc]] _] end]
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl

set database $layout_dir/6_final.odb
if {[info exists ::env(LAYOUT_DB)]} {
  set database $::env(LAYOUT_DB)
}
# An empty SPEF estimates the wires from the placement, for earlier stages
set spef $layout_dir/6_final_$corner.spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
set schedule_file signoff/skew_schedule.tsv
if {[info exists ::env(SKEW_SCHEDULE)]} {
  set schedule_file $::env(SKEW_SCHEDULE)
}

# Limits of the specification; CLOCK_LIMIT_PS replaces every insertion
# limit, so that a run can be seen to fail
set insertion_limits {clk_core 350 clk_cfg 420 clk_mesh 350}
set skew_limit 80
set offset_limit 100
set macro_slew_limit 60
if {[info exists ::env(CLOCK_LIMIT_PS)]} {
  dict for {clock limit} $insertion_limits {
    dict set insertion_limits $clock $::env(CLOCK_LIMIT_PS)
  }
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# One corner a session: with two loaded, a divided clock takes the slow
# corner's latency up to its gate at the fast corner too.
if {$corner ni {ss ff}} {
  error "CORNER is $corner, not ss or ff"
}
set corner_tag _[string toupper $corner]_
foreach lib $lib_files {
  read_liberty [string map [list _SS_ $corner_tag] $lib]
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

# A bad case edits the design here, after its parasitics are read
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# Sinks: register clock pins, and every clock pin of a macro
set block [ord::get_db_block]
# The timer counts some macro clock pins among the registers' already, and
# each pin must count once.
set sinks [all_registers -edge_triggered -clock_pins]
set sink_names {}
foreach pin $sinks {
  dict set sink_names [get_full_name $pin] 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock] && ![dict exists $sink_names [get_full_name $pin]]} {
        lappend sinks $pin
        dict set sink_names [get_full_name $pin] 1
      }
    }
  }
}

# Skew schedule: offsets at SS and FF, setup slack either side at SS with
# and without the offset, and hold at FF. A pin's arrival less its offset at
# this corner counts for skew, its plain arrival for insertion delay.
set offsets {}
if {![file exists $schedule_file]} {
  fail "skew schedule $schedule_file is missing"
} else {
  set channel [open $schedule_file]
  set lines [lsearch -all -inline -not [split [string trimright [read $channel] "\n"] "\n"] {#*}]
  close $channel
  set header [list clock pin offset_ss_ps offset_ff_ps ss_setup_in_ps ss_setup_in_no_offset_ps \
    ss_setup_out_ps ss_setup_out_no_offset_ps ff_hold_slack_ps]
  if {[split [lindex $lines 0] "\t"] ne $header} {
    fail "skew schedule header is not [join $header {, }]: [lindex $lines 0]"
    set lines {}
  }
  set offset_column [lsearch -exact $header offset_${corner}_ps]
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    lassign $fields clock pin_name
    set understood [expr {[llength $fields] == [llength $header] && [get_pins -quiet $pin_name] ne ""}]
    foreach value [lrange $fields 2 end] {
      if {![string is double -strict $value]} {
        set understood 0
      }
    }
    if {!$understood} {
      fail "skew schedule line not understood: $line"
      continue
    }
    set offset [lindex $fields $offset_column]
    if {abs($offset) > $offset_limit} {
      fail "skew schedule offset $offset ps at $pin_name is over $offset_limit ps at $corner"
    }
    dict set offsets $clock $pin_name $offset
  }
}

# Arrival at each sink, midway between early and late
set arrivals {}
set scheduled_arrivals {}
set slews {}
set macro_sinks {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    fail "$name has no clock"
    continue
  }
  if {[llength $clocks] != 1} {
    fail "$name has several clocks: [lmap clock $clocks {get_name $clock}]"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "$name has no rising clock arrival ($early, $late)"
    continue
  }
  set arrival [expr {($early + $late) / 2.0}]
  set scheduled $arrival
  if {[dict exists $offsets $clock $name]} {
    set scheduled [expr {$arrival - [dict get $offsets $clock $name]}]
    dict unset offsets $clock $name
  }
  dict lappend arrivals $clock $arrival
  dict lappend scheduled_arrivals $clock $scheduled
  dict lappend slews $clock [get_property $pin slew_max_rise]
  if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
    dict lappend macro_sinks $clock $arrival
  }
}
dict for {clock pins} $offsets {
  foreach pin_name [dict keys $pins] {
    fail "skew schedule names $pin_name on $clock, which is no sink of that clock"
  }
}

# Insertion delay and skew per clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    fail "$name is ideal"
    continue
  }
  if {![dict exists $insertion_limits $name]} {
    fail "$name has no insertion limit"
    continue
  }
  if {![dict exists $arrivals $name]} {
    fail "$name reaches no register or macro"
    continue
  }
  set values [dict get $arrivals $name]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set scheduled [dict get $scheduled_arrivals $name]
  set skew [expr {[tcl::mathfunc::max {*}$scheduled] - [tcl::mathfunc::min {*}$scheduled]}]
  set macro_text ""
  if {[dict exists $macro_sinks $name]} {
    set macro_values [dict get $macro_sinks $name]
    set macro_text [format ", macros %.1f to %.1f" \
      [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
  }
  set limit [dict get $insertion_limits $name]
  puts [format "clock %s %s %-8s %6d sinks, insertion mean %6.1f min %6.1f max %6.1f ps, skew %5.1f ps, slew %5.1f ps%s" \
    $mode $corner $name [llength $values] $mean $low $high $skew \
    [tcl::mathfunc::max {*}[dict get $slews $name]] $macro_text]
  if {$low <= 0.0} {
    fail "$name arrives at $low ps at its earliest sink, so its tree is not timed"
  }
  if {$mean > $limit} {
    fail [format "%s insertion %.1f ps is over %s ps (%s, %s)" $name $mean $limit $mode $corner]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps is over %s ps (%s, %s)" $name $skew $skew_limit $mode $corner]
  }
}

# Macro clock pins, the cells between each and its clock port, and slew
# A macro clock pin hangs on buffers alone. A clock gate on the way, such as
# a window byte's or a stack pointer's, would clock the macro only while that
# bank loads, and clk_cfg comes from the divider's gate, so no macro may sit
# on it either. The slew limit at these pins holds at every corner, the slow
# one included.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_name $clock] [get_full_name $source] 1
  }
}
set macro_pins 0
set macro_depths {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    incr macro_pins
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set depth 0
    set port ""
    set blocker ""
    while {$net ne "NULL" && $depth < 100} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
          set port [$bterm getName]
        }
        break
      }
      set driver_inst [$driver getInst]
      set master [[$driver_inst getMaster] getName]
      set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
      if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} {
        set blocker $driver_inst
        break
      }
      incr depth
      set net "NULL"
      foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    if {$blocker ne ""} {
      set blocker_name [string map {\\ {}} [$blocker getName]]
      set master [[$blocker getMaster] getName]
      set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
      if {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
        fail "macro clock pin $name ($clocks) is behind clock gate $blocker_name ($master)"
      } else {
        fail "macro clock pin $name ($clocks) is behind $blocker_name ($master), which is no buffer"
      }
      continue
    }
    if {$port eq ""} {
      fail "macro clock pin $name ($clocks) reaches no port through its buffers"
      continue
    }
    if {[llength $clocks] != 1 || ![dict exists $clock_ports [lindex $clocks 0] $port]} {
      fail "macro clock pin $name ($clocks) hangs on port $port, which is not its clock's source"
      continue
    }
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    puts [format "macro clock pin %s (%s): %d buffers from port %s, slew %.1f ps" $name $clocks $depth $port $slew]
    lappend macro_depths $depth
    if {$slew > $macro_slew_limit} {
      fail [format "macro clock pin %s slew %.1f ps is over %s ps (%s, %s)" $name $slew $macro_slew_limit $mode $corner]
    }
  }
}
if {$macro_pins == 0} {
  fail "no macro clock pin found"
} elseif {[llength $macro_depths] > 0} {
  puts [format "clock macros %s %s: %d pins, %d on buffers alone, %d to %d buffers from the port" $mode $corner \
    $macro_pins [llength $macro_depths] [tcl::mathfunc::min {*}$macro_depths] [tcl::mathfunc::max {*}$macro_depths]]
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "clock report $mode $corner: pass"
