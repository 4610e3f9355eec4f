# Setup timing at the slow corner by clock, by class of path, and on named paths
#
# report_clock_slack prints, for each capture clock, the worst slack, the
# total of the failing endpoints' slacks and their count. report_path_classes
# sorts the endpoints below a slack (failing ones by default; one path each)
# into classes by the unit or port group at each end and the launch and
# capture clocks, and prints for each class its count, worst slack, logic
# levels, cell and wire delay of its worst path, whether a macro is on it,
# its most common register pairs, and the worst paths of the first classes.
# A unit is the first level of an instance's name; a port group is the port's
# name without its bit index. Every endpoint must fall into a class.
# report_named_paths prints the worst path between the ends of each row of
# a table (flow/speed_paths.tsv).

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

proc setup_ends_below {corner slack_ps} {
  return [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max [sta::time_sta_ui [expr {$slack_ps * 1e-12}]]]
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

proc report_path_classes {title corner {slack_ps 0} {lines 12}} {
  set classes [dict create]
  set failing [setup_ends_below $corner $slack_ps]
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
    dict set class tns [expr {[dict get $class tns] + min(0.0, $slack)}]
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
  puts "$title: [llength $failing] endpoints below [format %.1f $slack_ps] ps in [llength $sorted] classes"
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
    error "$title: $counted of [llength $failing] endpoints in a class"
  }
  # The worst path of each of the first classes in full
  foreach entry [lrange $sorted 0 [expr {$lines - 1}]] {
    set path [dict get $classes [lindex $entry 0] path]
    puts "path of class [join [lrange [lindex $entry 0] 0 1] { -> }]:"
    report_checks -path_delay max -scenes $corner -from [$path startpoint] -to [$path endpoint] \
      -fields {fanout} -digits 1 -format full
  }
}

# One end of a named path: cell:PATTERN, pin:PATTERN, port:PATTERN or *
proc named_end {text} {
  if {$text eq "*"} {
    return ""
  }
  if {[regexp {^cell:(.+)$} $text -> pattern]} {
    set objects [get_cells -quiet $pattern]
  } elseif {[regexp {^pin:(.+)$} $text -> pattern]} {
    set objects [get_pins -quiet $pattern]
  } elseif {[regexp {^port:(.+)$} $text -> pattern]} {
    set objects [get_ports -quiet $pattern]
  } else {
    error "named path end '$text' is not cell:PATTERN, pin:PATTERN, port:PATTERN or *"
  }
  if {[llength $objects] == 0} {
    error "named path end '$text' matches nothing"
  }
  return $objects
}

# The worst setup path of each row of a table of named paths
proc report_named_paths {title corner table} {
  set channel [open $table]
  set rows {}
  set header 0
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {!$header} {
      if {$fields ne {name from to}} {
        error "$table: header is not name, from, to"
      }
      set header 1
      continue
    }
    if {[llength $fields] != 3} {
      error "$table: cannot read the row '$line'"
    }
    lappend rows $fields
  }
  close $channel
  if {[llength $rows] == 0} {
    error "$table holds no named path"
  }
  set worst_paths {}
  foreach row $rows {
    lassign $row name from to
    set arguments [list -path_delay max -scenes $corner -group_path_count 1 -endpoint_path_count 1]
    set from_objects [named_end $from]
    set to_objects [named_end $to]
    if {$from_objects ne ""} {
      lappend arguments -from $from_objects
    }
    if {$to_objects ne ""} {
      lappend arguments -to $to_objects
    }
    set worst ""
    foreach path [find_timing_paths {*}$arguments] {
      if {$worst eq "" || [$path slack] < [$worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      error "$title: no timed path for '$name'"
    }
    lassign [path_shape $worst] levels cell_ps wire_ps macro points
    puts [format "named %s: slack %.1f ps, %d levels, cell %.1f ps, wire %.1f ps%s; %s -> %s" \
      $name [expr {[$worst slack] * 1e12}] $levels $cell_ps $wire_ps [expr {$macro ? ", through a macro" : ""}] \
      [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]
    lappend worst_paths [list $name $worst]
  }
  foreach entry $worst_paths {
    lassign $entry name path
    puts "path named $name:"
    report_checks -path_delay max -scenes $corner -from [$path startpoint] -to [$path endpoint] \
      -fields {fanout} -digits 1 -format full
  }
}
