# Power recovery on the routed database: smaller cells and LVT where setup has room

set sdc $::env(SDC)
set layout_dir $::env(LAYOUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl
source $flow_dir/stage_report.tcl

set_thread_count 8

source $flow_dir/libraries.tcl
read_db $layout_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set started [clock seconds]

# Worst slack of one check at one corner, in ps
proc worst_slack {delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Leakage of the standard cells in mW at the slow corner
# The flow loads no typical libraries, so this figure serves only to compare
# the database before and after.
proc cell_leakage {} {
  utl::redirectStringBegin
  report_power -scene ss
  set text [utl::redirectStringEnd]
  set leakage ""
  foreach line [split $text "\n"] {
    if {[lindex $line 0] in {Sequential Combinational Clock} && [string is double -strict [lindex $line 3]]} {
      set leakage [expr {($leakage eq "" ? 0.0 : $leakage) + [lindex $line 3] * 1e3}]
    }
  }
  if {$leakage eq ""} {
    error "power recovery: report_power gave no leakage"
  }
  return $leakage
}

# Worst setup slack through a cell, and through the drivers of its inputs,
# whose loads change with it
proc slack_around {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set pins [list $pin]
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
      }
    }
    foreach other $pins {
      set slack [get_property $other slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Slowest edge on the nets that a cell drives, at every pin of them, in ps.
# The far loads of a long net see a much slower edge than its driver, and a
# smaller driver also slows the cells it drives, so their nets count too.
proc net_slew {cell} {
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach other [get_pins -quiet -of_objects $net] {
        foreach property {slew_max_rise slew_max_fall} {
          set value [get_property $other $property]
          if {[string is double -strict $value] && $value > $slew} {
            set slew $value
          }
        }
      }
    }
  }
  return $slew
}

proc output_slew {cell} {
  set slew [net_slew $cell]
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_cell [get_cells -quiet -of_objects $load]
        if {$load_cell eq "" || [get_property $load_cell is_sequential] || [get_property $load_cell is_macro]} {
          continue
        }
        set slew [expr {max($slew, [net_slew $load_cell])}]
      }
    }
  }
  return $slew
}

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set before {}
foreach corner {ss ff} {
  foreach {delay check} {max setup min hold} {
    dict set before $corner $check [worst_slack $delay $corner]
  }
}
puts [format "power recovery before: ss setup %.1f hold %.1f ps, ff setup %.1f hold %.1f ps" \
  [dict get $before ss setup] [dict get $before ss hold] [dict get $before ff setup] [dict get $before ff hold]]
set leakage_before [cell_leakage]

remove_fillers
global_route -start_incremental

# Candidates
# Every cell but flops, clock gates, clock tree cells, hold buffers and the
# port buffers, which stay as placed, with
# more than setup_keep of setup slack at the slow corner. A cell may take a
# smaller equivalent of its own threshold, or the LVT one of an SLVT cell, if
# it is no wider, so that no neighbour has to move. The slew limit keeps
# well inside Liberty's 320 ps and the macros' 227 ps, and leaves the rest to
# the repair of the next stage.
set setup_keep 60.0
set slew_keep 150.0
sta::make_equiv_cells [get_libs *_SS_*]
set candidates {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq "" || [get_property $cell is_sequential]
      || [get_property $cell is_clock_gate] || [get_property $cell is_macro]
      || [string match hold* [get_full_name $cell]]
      || [[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]} {
    continue
  }
  set on_clock 0
  set outputs 0
  foreach pin [get_pins -of_objects $cell] {
    if {[llength [get_property $pin clocks]] > 0} {
      set on_clock 1
    }
    if {[get_property $pin direction] eq "output"} {
      incr outputs
    }
  }
  if {$on_clock || $outputs == 0} {
    continue
  }
  # A cell on no timed path, such as the scan_en tree under the case
  # analysis of func, has no slack to give: shift times it, not this view.
  set slack [slack_around $cell]
  if {$slack > $setup_keep && $slack < 1e29} {
    lappend candidates [list $slack [get_full_name $cell] $cell]
  }
}

# Smaller or LVT equivalents of a master, smallest first, LVT ahead of SLVT
proc smaller_masters {master} {
  global repair_dont_use
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base vt]} {
    return {}
  }
  set lib_cell [lindex [get_lib_cells *_SS_*/$master] 0]
  set area [get_property $lib_cell area]
  set width [[[ord::get_db] findMaster $master] getWidth]
  set options {}
  foreach other [sta::find_equiv_cells $lib_cell] {
    set name [get_name $other]
    if {$name eq $master || ![regexp {_ASAP7_75t_(L|R|SL)$} $name -> other_vt]} {
      continue
    }
    if {!($other_vt eq $vt || ($vt eq "SL" && $other_vt eq "L"))} {
      continue
    }
    set barred 0
    foreach pattern $repair_dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    set other_area [get_property $other area]
    set other_master [[ord::get_db] findMaster $name]
    if {$barred || $other_master eq "NULL" || [$other_master getWidth] > $width} {
      continue
    }
    if {$other_area > $area || ($other_area == $area && $other_vt eq $vt)} {
      continue
    }
    lappend options [list $other_area [expr {$other_vt eq "L" ? 0 : 1}] $name]
  }
  return [lmap option [lsort -real -index 0 [lsort -integer -index 1 $options]] {lindex $option 2}]
}

# Changes, cell by cell from the most slack down
# Each change is timed at once, and taken back if the paths through the cell
# or its drivers fall to setup_keep or its output slew passes slew_keep.
set options_by_master {}
set downsized 0
set swapped 0
set tried 0
set changed {}
set changed_cell {}
foreach candidate [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]] {
  set cell [lindex $candidate 2]
  set master [get_property $cell ref_name]
  if {![dict exists $options_by_master $master]} {
    dict set options_by_master $master [smaller_masters $master]
  }
  foreach option [dict get $options_by_master $master] {
    incr tried
    replace_cell $cell $option
    if {[slack_around $cell] >= $setup_keep && [output_slew $cell] <= $slew_keep} {
      dict set changed [lindex $candidate 1] [list $master $option]
      dict set changed_cell [lindex $candidate 1] $cell
      if {[regsub {_ASAP7_75t_.*$} $master {}] ne [regsub {_ASAP7_75t_.*$} $option {}]} {
        incr downsized
      }
      if {[string match *_75t_SL $master] && [string match *_75t_L $option]} {
        incr swapped
      }
      break
    }
    replace_cell $cell $master
  }
}
# A change that another change made too slow goes back
set returned 0
foreach name [lreverse [dict keys $changed]] {
  set cell [dict get $changed_cell $name]
  if {[output_slew $cell] > $slew_keep} {
    lassign [dict get $changed $name] master option
    replace_cell $cell $master
    dict unset changed $name
    incr returned
    if {[regsub {_ASAP7_75t_.*$} $master {}] ne [regsub {_ASAP7_75t_.*$} $option {}]} {
      incr downsized -1
    }
    if {[string match *_75t_SL $master] && [string match *_75t_L $option]} {
      incr swapped -1
    }
  }
}
puts "power recovery: $returned changes taken back for the edges they slowed"
puts [format "power recovery: %d of %d cells with over %.0f ps changed, %d downsized, %d from SLVT to LVT, %d trials" \
  [dict size $changed] [llength $candidates] $setup_keep $downsized $swapped $tried]

# Hold
# Hold is repaired only where the changes took it below both its worst
# before and the margin of 10 ps, and only up to the lower of the two. The
# ECO stage pads the rest as before.
set hold_level 10.0
foreach corner {ss ff} {
  set hold_level [expr {min($hold_level, [dict get $before $corner hold])}]
}
set hold_after [expr {min([worst_slack min ss], [worst_slack min ff])}]
puts [format "power recovery: worst hold %.1f ps after the changes, repair below %.1f ps" $hold_after $hold_level]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}
if {$hold_after < $hold_level} {
  repair_timing -hold -hold_margin $hold_level
}
detailed_placement

# Routing of the nets at cells that changed size, moved or are new
# A threshold swap keeps every shape but the implant, so its wires stay.
set touched {}
set found 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell_name [string map {\\ {}} $name]
  if {[dict exists $changed $cell_name]} {
    incr found
  }
  if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} {
    if {![dict exists $changed $cell_name]} {
      continue
    }
    lassign [dict get $changed $cell_name] old new
    if {[regsub {_ASAP7_75t_.*$} $old {}] eq [regsub {_ASAP7_75t_.*$} $new {}]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
if {$found != [dict size $changed]} {
  error "power recovery: found $found of [dict size $changed] changed cells in the database"
}
puts "power recovery: [dict size $touched] nets rerouted"
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set fill_masters {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_masters
global_connect
check_placement -verbose

set drc_report $layout_dir/5_power_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}
puts "power recovery detailed route: $violations violations"

write_db $layout_dir/5_power.odb

# Full timing on the new wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing "power recovery" $layout_dir/5_power_timing.rpt
report_hold_buffers "power recovery"
set leakage_after [cell_leakage]
puts [format "power recovery: standard-cell leakage at ss %.1f uW before, %.1f uW after" \
  [expr {$leakage_before * 1e3}] [expr {$leakage_after * 1e3}]]
puts "power recovery: [expr {[clock seconds] - $started}] s"

if {$violations > 0} {
  error "power recovery's detailed route left $violations violations, see $drc_report"
}
