# Setup timing at the slow corner by clock and by class of failing path
#
# report_clock_slack prints, for each capture clock, the worst slack, the
# total of the failing endpoints' slacks and their count. report_path_classes
# sorts the failing endpoints (one path each) into classes by the unit or port
# group at each end, the launch and capture clocks, and prints for each class
# its count, worst slack, logic levels, cell and wire delay of its worst
# path, whether a macro starts or ends it, and the first lines of that path.
# A unit is the first level of an instance's name; a port group is the port's
# name without its bit index. Every failing endpoint must fall into a class.

proc path_unit {pin} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    regsub {\[[0-9]+\]$} $name {} name
    return "port $name"
  }
  set inst [get_full_name [get_cells -of_objects $pin]]
  set parts [split $inst .]
  if {[llength $parts] > 1} {
    return [lindex $parts 0]
  }
  return "top"
}

proc path_register {pin} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    regsub {\[[0-9]+\]$} $name {} name
    return $name
  }
  set inst [get_full_name [get_cells -of_objects $pin]]
  regsub {\$.*$} $inst {} inst
  regsub -all {\[[0-9]+\]} $inst {[*]} inst
  return $inst
}

proc pin_is_macro {pin} {
  set name [get_full_name $pin]
  if {[get_ports -quiet $name] ne ""} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  set lib_cell [get_property $cell ref_name]
  return [expr {[lsearch -exact {fakeregfile_128x64 fakeram_32x46} $lib_cell] >= 0}]
}

# Logic levels, cell and wire delay (ps) of a path end, and whether a macro is on it
proc path_shape {path_end} {
  set points [$path_end points]
  set levels 0
  set cell_ps 0.0
  set wire_ps 0.0
  set previous ""
  set previous_arrival 0.0
  set macro 0
  set cells [dict create]
  foreach point $points {
    set pin [$point pin]
    set arrival [$point arrival]
    if {[pin_is_macro $pin]} {
      set macro 1
    }
    if {$previous ne ""} {
      set step [expr {($arrival - $previous_arrival) * 1e12}]
      set previous_cell [get_cells -quiet -of_objects $previous]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && $previous_cell ne "" && [get_full_name $cell] eq [get_full_name $previous_cell]} {
        set cell_ps [expr {$cell_ps + $step}]
      } else {
        set wire_ps [expr {$wire_ps + $step}]
      }
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      dict set cells [get_full_name $cell] 1
    }
    set previous $pin
    set previous_arrival $arrival
  }
  # logic levels: the cells between the start and end registers
  set levels [expr {max(0, [dict size $cells] - 2)}]
  return [list $levels $cell_ps $wire_ps $macro [llength $points]]
}

proc failing_setup_ends {corner} {
  return [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
}

proc report_clock_slack {title corner} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    # one path for each path group that ends at the clock: the worst of them
    set worst [find_timing_paths -path_delay max -scenes $corner -group_path_count 1 -to $clock]
    if {$worst eq ""} {
      error "$title: no setup path ends at $name"
    }
    set wns ""
    foreach path $worst {
      set slack [expr {[$path slack] * 1e12}]
      if {$wns eq "" || $slack < $wns} {
        set wns $slack
      }
    }
    set failing [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0 -to $clock]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [$path slack] * 1e12}]
    }
    puts [format "%s: %-8s WNS %8.1f ps  TNS %11.1f ps  %6d failing endpoints" \
      $title $name $wns $tns [llength $failing]]
  }
}

proc report_path_classes {title corner {lines 12}} {
  set classes [dict create]
  set failing [failing_setup_ends $corner]
  foreach path $failing {
    set start [$path startpoint]
    set end [$path endpoint]
    set launch [$path startpoint_clock]
    set capture [$path endpoint_clock]
    set launch [expr {$launch eq "" ? "none" : [get_name $launch]}]
    set capture [expr {$capture eq "" ? "none" : [get_name $capture]}]
    set key [list [path_unit $start] [path_unit $end] $launch $capture]
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $classes $key]} {
      dict set classes $key [dict create count 0 tns 0.0 worst $slack path $path \
        pairs [dict create]]
    }
    set class [dict get $classes $key]
    dict incr class count
    dict set class tns [expr {[dict get $class tns] + $slack}]
    if {$slack < [dict get $class worst]} {
      dict set class worst $slack
      dict set class path $path
    }
    set pair "[path_register $start] -> [path_register $end]"
    dict set class pairs $pair [expr {[dict exists $class pairs $pair] ? [dict get $class pairs $pair] + 1 : 1}]
    dict set classes $key $class
  }
  set sorted [lsort -real -index 1 [lmap key [dict keys $classes] {list $key [dict get $classes $key worst]}]]
  set counted 0
  puts "$title: [llength $failing] failing endpoints in [llength $sorted] classes"
  foreach entry $sorted {
    set key [lindex $entry 0]
    set class [dict get $classes $key]
    lassign $key start_unit end_unit launch capture
    lassign [path_shape [dict get $class path]] levels cell_ps wire_ps macro points
    set path [dict get $class path]
    incr counted [dict get $class count]
    puts [format "class %s -> %s (%s -> %s): %d endpoints, WNS %.1f ps, TNS %.1f ps; worst path %d levels, cell %.1f ps, wire %.1f ps%s" \
      $start_unit $end_unit $launch $capture [dict get $class count] [dict get $class worst] \
      [dict get $class tns] $levels $cell_ps $wire_ps [expr {$macro ? ", through a macro" : ""}]]
    puts "  worst: [get_full_name [$path startpoint]] -> [get_full_name [$path endpoint]]"
    set pairs [lsort -integer -decreasing -index 1 [lmap pair [dict keys [dict get $class pairs]] \
      {list $pair [dict get $class pairs $pair]}]]
    foreach pair [lrange $pairs 0 3] {
      puts "  ends: [lindex $pair 1] x [lindex $pair 0]"
    }
  }
  if {$counted != [llength $failing]} {
    error "$title: $counted of [llength $failing] failing endpoints in a class"
  }
  # The worst path of each of the first classes in full
  foreach entry [lrange $sorted 0 [expr {$lines - 1}]] {
    set path [dict get $classes [lindex $entry 0] path]
    puts "path of class [join [lrange [lindex $entry 0] 0 1] { -> }]:"
    report_checks -path_delay max -scenes $corner -from [$path startpoint] -to [$path endpoint] \
      -fields {fanout} -digits 1 -format full
  }
}
