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
# and without the offset, and hold at FF. A pin behind a clock gate on its
# chain also has the gate and the setup slack at its enable. A pin's arrival
# less its offset at this corner counts for skew, its plain arrival for
# insertion delay.
set offsets {}
set schedule_gates {}
if {![file exists $schedule_file]} {
  fail "skew schedule $schedule_file is missing"
} else {
  set channel [open $schedule_file]
  set lines [lsearch -all -inline -not [split [string trimright [read $channel] "\n"] "\n"] {#*}]
  close $channel
  set header [list clock pin gate offset_ss_ps offset_ff_ps ss_setup_in_ps ss_setup_in_no_offset_ps \
    ss_setup_out_ps ss_setup_out_no_offset_ps ss_gate_enable_setup_ps ff_hold_slack_ps]
  if {[split [lindex $lines 0] "\t"] ne $header} {
    fail "skew schedule header is not [join $header {, }]: [lindex $lines 0]"
    set lines {}
  }
  set offset_column [lsearch -exact $header offset_${corner}_ps]
  set enable_column [lsearch -exact $header ss_gate_enable_setup_ps]
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    lassign $fields clock pin_name gate
    set understood [expr {[llength $fields] == [llength $header] && [get_pins -quiet $pin_name] ne ""}]
    foreach value [lrange $fields 3 end] column [lrange $header 3 end] {
      if {$column eq "ss_gate_enable_setup_ps" && $gate eq "-" && $value eq "-"} {
        continue
      }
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
    if {$gate ne "-"} {
      dict set schedule_gates $pin_name [list $gate [lindex $fields $enable_column]]
    }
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

# Macro clock pins
# Each macro clock pin hangs below exactly one clock gate, its own, which is
# named after the macro's scope and the pin (u_ram.u_wclk_gate.u_icg drives
# u_ram.u_macro/wclk). Only buffers may stand between the gate and its clock
# port, and between the gate and the pin. Any other gate on the way, such as
# a register bank's, or the divider's in front of clk_cfg, would clock the
# macro only while that gate is open. A pin without a gate must be named in
# the list of ungated macro clock pins, with its reason. The slew limit at
# these pins holds at every corner, the slow one included.
set ungated_file signoff/ungated_macro_clock_pins.tsv
if {[info exists ::env(UNGATED_MACRO_PINS)]} {
  set ungated_file $::env(UNGATED_MACRO_PINS)
}
set ungated_listed {}
if {![file exists $ungated_file]} {
  fail "list of ungated macro clock pins $ungated_file is missing"
} else {
  set channel [open $ungated_file]
  set lines [lsearch -all -inline -not [split [string trimright [read $channel] "\n"] "\n"] {#*}]
  close $channel
  if {[lindex $lines 0] ne "pin\treason"} {
    fail "$ungated_file header is not pin, reason: [lindex $lines 0]"
    set lines {}
  }
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    lassign $fields pin_name reason
    if {[llength $fields] != 2 || [string trim $pin_name] eq "" || [string trim $reason] eq ""} {
      fail "$ungated_file line not understood: $line"
    } elseif {[dict exists $ungated_listed $pin_name]} {
      fail "$ungated_file names $pin_name twice"
    } else {
      dict set ungated_listed $pin_name $reason
    }
  }
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc lib_cell_of {inst} {
  lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0
}

# Back from a net through buffers: the net where the walk stops, the first
# cell there that is no buffer (or nothing), the port there (or nothing),
# and the number of buffers passed
proc trace_back {net} {
  set buffers 0
  while {$net ne "NULL" && $buffers < 100} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port ""
      foreach bterm [$net getBTerms] {
        set port [$bterm getName]
      }
      return [list $net "" $port $buffers]
    }
    set inst [$driver getInst]
    set lib_cell [lib_cell_of $inst]
    if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} {
      return [list $net $inst "" $buffers]
    }
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    set net $input
    incr buffers
  }
  return [list $net "" "" $buffers]
}

# What drives a net, seen through its buffers, as text
proc net_source {net} {
  lassign [trace_back $net] end driver port
  if {$driver ne ""} {
    return "net [string map {\\ {}} [$end getName]] of [plain_name $driver] ([[$driver getMaster] getName])"
  }
  if {$port ne ""} {
    return "port $port"
  }
  return "no driver"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_name $clock] [get_full_name $source] 1
  }
}
set enable_pins {wclk wen_in rclk ren_in clk ce_in}
set macro_pins 0
set gated_pins 0
set listed_pins 0
set macro_depths {}
set worst_slew ""
set worst_slew_pin ""
set seen_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set scope [join [lrange [split [plain_name $inst] .] 0 end-1] .]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![get_property $pin is_clock]} {
      continue
    }
    incr macro_pins
    set name [get_full_name $pin]
    dict set seen_pins $name 1
    set pin_name [get_property $pin lib_pin_name]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]

    # Slew at every pin, whatever is in front of it
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    if {![string is double -strict $slew]} {
      fail "macro clock pin $name has no slew"
    } else {
      if {$worst_slew eq "" || $slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin $name
      }
      if {$slew > $macro_slew_limit} {
        fail [format "macro clock pin %s slew %.1f ps is over %s ps (%s, %s)" $name $slew $macro_slew_limit $mode $corner]
      }
    }

    # Cells between the pin and its port
    lassign [trace_back [[$inst findITerm $pin_name] getNet]] net gate port depth
    set own_gate [string trimleft $scope.u_${pin_name}_gate.u_icg .]
    set schedule_entry ""
    if {[dict exists $schedule_gates $name]} {
      set schedule_entry [dict get $schedule_gates $name]
      dict unset schedule_gates $name
    }
    if {$gate ne ""} {
      set gate_name [plain_name $gate]
      set master [[$gate getMaster] getName]
      set lib_cell [lib_cell_of $gate]
      if {$lib_cell eq "" || ![get_property $lib_cell is_clock_gate]} {
        fail "macro clock pin $name ($clocks) is behind $gate_name ($master), which is no buffer or clock gate"
        continue
      }
      if {$gate_name ne $own_gate} {
        fail "macro clock pin $name ($clocks) is behind clock gate $gate_name ($master), not its own gate $own_gate"
        continue
      }
      if {[dict exists $ungated_listed $name]} {
        fail "$ungated_file lists $name as ungated, but it is behind its own gate $gate_name"
      }
      lassign [trace_back [[$gate findITerm CLK] getNet]] net blocker port upstream
      set depth [expr {$depth + $upstream}]
      if {$blocker ne ""} {
        set blocker_name [plain_name $blocker]
        set master [[$blocker getMaster] getName]
        set lib_cell [lib_cell_of $blocker]
        if {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
          fail "macro clock pin $name ($clocks) is behind two clock gates, its own and $blocker_name ($master)"
        } else {
          fail "macro clock pin $name ($clocks) is behind $blocker_name ($master) ahead of its gate, which is no buffer"
        }
        continue
      }
      incr gated_pins

      # The gate must open on the enable that the macro reads, or the macro
      # would take an edge it does not use or miss one it does
      if {![dict exists $enable_pins $pin_name]} {
        fail "macro clock pin $name has no known enable pin"
        continue
      }
      set enable_pin [dict get $enable_pins $pin_name]
      set gate_source [net_source [[$gate findITerm ENA] getNet]]
      set macro_source [net_source [[$inst findITerm $enable_pin] getNet]]
      if {$gate_source ne $macro_source || $gate_source eq "no driver"} {
        fail "enable of clock gate $gate_name comes from $gate_source, $enable_pin of its macro from $macro_source"
        continue
      }

      # A stack gate samples its enable at the late edge of its chain. One
      # that misses setup there leaves its pin to hang ungated, and listed.
      if {$schedule_entry ne ""} {
        lassign $schedule_entry schedule_gate enable_slack
        if {$schedule_gate ne $gate_name} {
          fail "skew schedule puts $schedule_gate in front of $name, the layout $gate_name"
        } elseif {$enable_slack < 0} {
          fail [format "enable of clock gate %s misses setup by %.1f ps at ss, so %s must come off it and be listed in %s" \
            $gate_name [expr {-$enable_slack}] $name $ungated_file]
        }
      }
      set tree_text "gate $gate_name and $depth buffers"
    } else {
      set tree_text "no gate, $depth buffers"
      if {$schedule_entry ne ""} {
        fail "skew schedule puts [lindex $schedule_entry 0] in front of $name, which is behind no gate"
      }
    }

    if {$port eq ""} {
      fail "macro clock pin $name ($clocks) reaches no port through its buffers"
      continue
    }
    if {[llength $clocks] != 1 || ![dict exists $clock_ports [lindex $clocks 0] $port]} {
      fail "macro clock pin $name ($clocks) hangs on port $port, which is not its clock's source"
      continue
    }
    if {$gate eq ""} {
      if {![dict exists $ungated_listed $name]} {
        fail "macro clock pin $name ($clocks) is behind no gate and not listed in $ungated_file"
        continue
      }
      append tree_text " (listed: [dict get $ungated_listed $name])"
      incr listed_pins
    }
    puts [format "macro clock pin %s (%s): %s from port %s, slew %.1f ps" $name $clocks $tree_text $port $slew]
    lappend macro_depths $depth
  }
}
dict for {pin_name entry} $schedule_gates {
  fail "skew schedule puts [lindex $entry 0] in front of $pin_name, which is no macro clock pin"
}
foreach pin_name [dict keys $ungated_listed] {
  if {![dict exists $seen_pins $pin_name]} {
    fail "$ungated_file names $pin_name, which is no macro clock pin"
  }
}
if {$macro_pins == 0} {
  fail "no macro clock pin found"
} else {
  set depth_text ""
  if {[llength $macro_depths] > 0} {
    set depth_text [format ", %d to %d buffers from the port" \
      [tcl::mathfunc::min {*}$macro_depths] [tcl::mathfunc::max {*}$macro_depths]]
  }
  set slew_text "no slew"
  if {$worst_slew ne ""} {
    set slew_text [format "slew worst %.1f ps at %s" $worst_slew $worst_slew_pin]
  }
  puts [format "clock macros %s %s: %d pins, %d behind their own gate, %d listed as ungated, %s%s" $mode $corner \
    $macro_pins $gated_pins $listed_pins $slew_text $depth_text]
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "clock report $mode $corner: pass"
