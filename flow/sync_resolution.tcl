# Resolution time of every synchronizer's first stage at the slow corner:
# the setup slack from each first-stage flop to the flop it feeds, on the
# final layout with the sign-off's extracted parasitics

set layout_dir $::env(CHECK_LAYOUT_DIR)
set spef $::env(SYNC_SPEF)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl

if {![file exists $spef]} {
  error "sync resolution: no parasitics at $spef"
}
foreach lib $lib_files {
  read_liberty $lib
}
read_db $layout_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set firsts [get_cells -quiet -hierarchical *first_stage*]
if {[llength $firsts] == 0} {
  error "sync resolution: no first-stage flop"
}
set limit $::env(RESOLUTION_LIMIT_PS)
set count 0
set failures 0
foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $firsts] {
  set name [get_full_name $cell]
  set clock_pin [get_pins -quiet $name/CLK]
  if {[llength $clock_pin] == 0} {
    # a buffer named after the stage's net
    continue
  }
  set paths [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "sync resolution: no timed path from $name"
  }
  set path [lindex $paths 0]
  set end [get_full_name [get_property $path endpoint]]
  if {![string match *second_stage* $end]} {
    error "sync resolution: $name ends at $end, not at a second stage"
  }
  set clock [get_property [get_property $path endpoint_clock] name]
  set slack [get_property $path slack]
  puts [format "sync %s -> %s clock %s resolution %.1f ps" $name $end $clock $slack]
  if {$slack < $limit} {
    puts [format "FAIL: sync %s has %.1f ps to resolve, under %s ps" $name $slack $limit]
    incr failures
  }
  incr count
}
puts "sync resolution: $count first stages, $failures under $limit ps"
if {$failures > 0} {
  exit 1
}
