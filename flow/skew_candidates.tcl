# Slack into and out of every register and macro, for the skew schedule

set layout_dir $::env(LAYOUT_DIR)
set corner $::env(CORNER)
set mode_sdc $::env(SDC)
set output $::env(SLACK_TABLE)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl

# One corner a session
if {$corner ni {ss ff}} {
  error "CORNER is $corner, not ss or ff"
}
set corner_tag _[string toupper $corner]_
foreach lib $lib_files {
  read_liberty [string map [list _SS_ $corner_tag] $lib]
}
read_db $layout_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef $layout_dir/6_final_$corner.spef

# Setup slack at the slow corner, hold at the fast one
if {$corner eq "ss"} {
  set property slack_max
} else {
  set property slack_min
}
proc worst {pins property} {
  set result ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    if {$result eq "" || $slack < $result} {
      set result $slack
    }
  }
  return $result
}

# A row for each clock pin: its instance, clock, arrival, and the worst slack
# of the paths that end at the instance and that start from it
set channel [open $output w]
puts $channel "instance\tclock\tarrival\tslack_in\tslack_out"
set rows 0
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set inst [get_property $clock_pin instance]
  set name [get_full_name $inst]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
    }
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  puts $channel [join [list $name [get_name [lindex $clocks 0]] $arrival \
    [worst $inputs $property] [worst $outputs $property]] "\t"]
  incr rows
}
close $channel
puts "skew candidates: $rows clock pins at $corner in $output"
