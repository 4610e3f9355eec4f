# Standalone constraints of one mode at one corner, with every port delay as a number

set layout_dir $::env(LAYOUT_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set mode_sdc $::env(MODE_SDC)
set corner $::env(CORNER)
set mode [lindex [split [file rootname [file tail $mode_sdc]] _] end]
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl

set_thread_count 4

if {$corner ni {ss ff}} {
  error "CORNER is $corner, not ss or ff"
}
set corner_tag _[string toupper $corner]_
foreach lib $lib_files {
  read_liberty [string map [list _SS_ $corner_tag] $lib]
}
# Parasitics go in ahead of the constraints, as in the sign-off, so that
# at_mean_arrival picks its register on the extracted tree.
read_db $layout_dir/6_final.odb
read_spef $layout_dir/6_final_$corner.spef
set design [[ord::get_db_block] getName]

# Commands that the mode constraints may use
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_propagated_clock set_case_analysis set_driving_cell set_drive set_input_transition
  set_load set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
  set_clock_sense set_sense set_ideal_network set_data_check group_path set_operating_conditions
  set_wire_load_model set_units
}
set tcl_commands {set for foreach if while incr lappend source expr puts}

# Every command of the mode constraints, loops and branches included, must be
# one that this script knows, or a constraint could be lost without a word.
proc check_commands {script} {
  set text ""
  foreach line [split $script "\n"] {
    append text $line "\n"
    if {![info complete $text]} {
      continue
    }
    set command [string trim $text]
    set text ""
    if {$command eq "" || [string index $command 0] eq "#"} {
      continue
    }
    regexp {^(\S+)} $command -> word
    if {$word in $::sdc_commands} {
      continue
    }
    if {$word ni $::tcl_commands} {
      error "$::mode_sdc uses $word, which [info script] does not carry over"
    }
    set words [command_words $command]
    set bodies {}
    if {$word eq "for"} {
      set bodies [lmap index {1 3 4} {lindex $words $index}]
    } elseif {$word in {foreach while}} {
      set bodies [list [lindex $words end]]
    } elseif {$word eq "if"} {
      set index 2
      while {$index < [llength $words]} {
        if {[lindex $words $index] eq "then"} {
          incr index
        }
        lappend bodies [lindex $words $index]
        set next [lindex $words [incr index]]
        if {$next eq "elseif"} {
          incr index 2
        } elseif {$next eq "else"} {
          incr index
        }
      }
    }
    foreach body $bodies {
      if {[string index $body 0] ne "\{"} {
        error "$::mode_sdc: a script that is not braced: $body"
      }
      check_commands [string range $body 1 end-1]
    }
  }
}

# The words of a command as written, each found by Tcl's own idea of a
# complete word
proc command_words {command} {
  set words {}
  set word ""
  foreach piece [split [string map {"\n" " "} $command] " "] {
    if {$word ne ""} {
      append word " "
    }
    append word $piece
    if {$word ne "" && [info complete $word]} {
      lappend words $word
      set word ""
    }
  }
  return $words
}

set channel [open $mode_sdc]
set source_text [read $channel]
close $channel
set source_lines [split $source_text "\n"]
check_commands $source_text

# Record each command of the file as the session runs it, leaving out those
# that the sign-off's SDC procedures run for themselves
set records {}
foreach command $sdc_commands {
  if {[info commands $command] ne ""} {
    rename $command ::handoff::$command
    proc $command {args} [format {
      set caller [info frame -1]
      if {[dict get $caller type] eq "eval"} {
        lappend ::records [list %1$s $args [dict get $caller cmd]]
      }
      uplevel 1 [list ::handoff::%1$s {*}$args]
    } $command]
  }
}
set ::clock_tree_built 1
read_sdc $mode_sdc
foreach command $sdc_commands {
  if {[info commands ::handoff::$command] ne ""} {
    rename $command {}
    rename ::handoff::$command $command
  }
}
set_propagated_clock [all_clocks]

# Objects by name; a port bus that is taken whole is written as bus[*]
set bus_widths {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} {
    dict incr bus_widths $base
  }
}

proc object_text {objects} {
  set kinds {Port get_ports Pin get_pins Clock get_clocks LibertyCell get_lib_cells Instance get_cells Net get_nets}
  set kind ""
  foreach object $objects {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type] || ![dict exists $kinds $type]} {
      return ""
    }
    if {$kind ne "" && $type ne $kind} {
      error "mixed objects in one argument: $kind and $type"
    }
    set kind $type
  }
  if {$kind eq ""} {
    return ""
  }
  set names {}
  if {$kind eq "Port"} {
    set bits {}
    foreach object $objects {
      set name [get_full_name $object]
      if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
        dict lappend bits $base $name
      } else {
        lappend names $name
      }
    }
    dict for {base members} $bits {
      if {[llength [lsort -unique $members]] == [dict get $::bus_widths $base]} {
        lappend names "$base\[*\]"
      } else {
        lappend names {*}$members
      }
    }
  } elseif {$kind eq "LibertyCell"} {
    foreach object $objects {
      lappend names */[get_name $object]
    }
  } else {
    foreach object $objects {
      lappend names [get_full_name $object]
    }
  }
  set body [join [lsort -unique $names]]
  if {![regexp {^[\w./]+$} $body]} {
    set body "{$body}"
  }
  return "\[[dict get $kinds $kind] $body\]"
}

proc argument_text {argument} {
  set text [object_text $argument]
  if {$text ne ""} {
    return $text
  }
  return [list $argument]
}

# Source line of a command, searched from the last one found, so that
# repeated text inside a loop maps to its own line
set cursor 0
proc source_line {command} {
  set first [string trim [lindex [split $command "\n"] 0]]
  foreach start [list $::cursor 0] {
    for {set index $start} {$index < [llength $::source_lines]} {incr index} {
      if {[string trim [lindex $::source_lines $index]] eq $first} {
        set ::cursor $index
        return $index
      }
    }
  }
  error "command not found in $::mode_sdc: $first"
}

# Comments that belong to a line: the paragraph's heading, and the comment
# right above the line if that is another one. Each is a list of its first
# line, whether a blank line stands before it, and its text.
proc comments_above {index} {
  set blocks {}
  set lines {}
  set end -1
  for {set row [expr {$index - 1}]} {$row >= -1} {incr row -1} {
    set line [expr {$row < 0 ? "" : [string trim [lindex $::source_lines $row]]}]
    if {[string index $line 0] eq "#"} {
      set lines [linsert $lines 0 $line]
      continue
    }
    if {[llength $lines] > 0} {
      lappend blocks [list [expr {$row + 1}] [expr {$line eq ""}] $lines]
      set lines {}
    }
    if {$line eq ""} {
      break
    }
  }
  set chosen {}
  if {[llength $blocks] > 0} {
    lappend chosen [lindex $blocks end]
    if {[llength $blocks] > 1 && [lindex $blocks 0 0] == $index - [llength [lindex $blocks 0 2]]} {
      lappend chosen [lindex $blocks 0]
    }
  }
  return $chosen
}

# Clock arrival at a reference pin, the latency that at_mean_arrival stands for
proc reference_arrival {pin side edge} {
  set arrival [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $arrival]} {
    error "no $side $edge clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

set output {}
set references {}
set written_comments {}
foreach record $records {
  lassign $record command arguments text
  foreach block [comments_above [source_line $text]] {
    lassign $block start blank comment
    if {$start ni $written_comments} {
      lappend written_comments $start
      if {$blank} {
        lappend output ""
      }
      lappend output {*}$comment
    }
  }

  if {$command in {set_input_delay set_output_delay} && "-reference_pin" in $arguments} {
    set reference [lindex $arguments [expr {[lsearch -exact $arguments -reference_pin] + 1}]]
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    set edge [expr {"-clock_fall" in $arguments ? "fall" : "rise"}]
    set sides {}
    foreach side {max min} {
      if {"-$side" in $arguments} {
        lappend sides $side
      }
    }
    if {[llength $sides] == 0} {
      set sides {max min}
    }
    set kept {}
    set delay ""
    set targets ""
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set argument [lindex $arguments $index]
      if {$argument in {-reference_pin -clock}} {
        incr index
      } elseif {$argument in {-max -min}} {
      } elseif {[string is double -strict $argument] && $delay eq ""} {
        set delay $argument
      } elseif {[object_text $argument] ne ""} {
        set targets [object_text $argument]
      } else {
        lappend kept $argument
      }
    }
    if {$delay eq "" || $targets eq ""} {
      error "port delay not understood: $text"
    }
    # An input arrives after the reference register's clock; an output is
    # captured by it, at its early arrival for setup and its late for hold.
    # The number holds the whole latency, so that the timer adds none for a
    # clock generated inside the block (clk_cfg from the gate would get the
    # tree up to the gate twice).
    foreach side $sides {
      if {$command eq "set_input_delay"} {
        set arrival_side $side
      } else {
        set arrival_side [expr {$side eq "max" ? "min" : "max"}]
      }
      set arrival [reference_arrival $reference $arrival_side $edge]
      dict set references $clock [list [get_full_name $reference] \
        [reference_arrival $reference min $edge] [reference_arrival $reference max $edge]]
      if {$command eq "set_input_delay"} {
        set value [expr {$delay + $arrival}]
      } else {
        set value [expr {$delay - $arrival}]
      }
      lappend output [join [list $command -clock $clock {*}$kept -source_latency_included \
        -network_latency_included -$side [format %.2f $value] $targets]]
    }
    continue
  }

  set line [list $command]
  foreach argument $arguments {
    lappend line [argument_text $argument]
  }
  lappend output [join $line]
}

set block_hash [lindex [exec sha256sum $layout_dir/6_final.odb] 0]
# The commit, marked when the constraints or the flow differ from it
set revision [exec git rev-parse --short HEAD]
if {[exec git status --porcelain -- $mode_sdc flow] ne ""} {
  append revision " with local changes"
}
set corner_names {ss "SS 0.63 V 100 C" ff "FF 0.77 V 0 C"}
set header [list \
  "# $design $mode mode at [dict get $corner_names $corner] (times in ps, loads in fF)" \
  "# Generated by flow/handoff_sdc.tcl from $mode_sdc at $revision," \
  "# on the routed layout 6_final.odb with sha256 [string range $block_hash 0 15]." \
  "# Port delays are the budgets plus the clock arrival at the reference register" \
  "# that the budgets count from, as the layout's tree gives it at this corner:" \
  ""]
set width [tcl::mathfunc::max 18 {*}[lmap reference [dict values $references] {string length [lindex $reference 0]}]]
set header [lreplace $header end end [format "#   %-10s %-${width}s %8s %8s" clock "register clock pin" early late]]
dict for {clock reference} $references {
  lassign $reference pin early late
  lappend header [format "#   %-10s %-${width}s %8.2f %8.2f" $clock $pin $early $late]
}

file mkdir $handoff_dir
set target_file $handoff_dir/${design}_${mode}_$corner.sdc
set channel [open $target_file w]
puts $channel [join $header "\n"]
puts $channel [join $output "\n"]
puts $channel ""
puts $channel "# The tree is built, so every clock is propagated"
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
puts "handoff sdc: wrote $target_file, [llength $records] commands, [dict size $references] reference registers"
