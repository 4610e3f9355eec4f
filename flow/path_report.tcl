# Worst setup path between two groups of pins at one corner, on the final layout

set layout_dir $::env(CHECK_LAYOUT_DIR)
set corner $::env(CORNER)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl

if {$corner ni {ss ff}} {
  error "CORNER is $corner, not ss or ff"
}
set corner_tag _[string toupper $corner]_
foreach lib $lib_files {
  read_liberty [string map [list _SS_ $corner_tag] $lib]
}
read_db $layout_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $layout_dir/6_final_$corner.spef

set from {}
if {$::env(PATH_FROM) ne ""} {
  set from_pins [get_pins -quiet $::env(PATH_FROM)]
  if {[llength $from_pins] == 0} {
    error "path report: no pin matches $::env(PATH_FROM)"
  }
  set from [list -from $from_pins]
}
set to_pins [get_pins -quiet -hierarchical $::env(PATH_TO)]
if {[llength $to_pins] == 0} {
  error "path report: no pin matches $::env(PATH_TO)"
}
set paths [find_timing_paths {*}$from -to $to_pins -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  error "path report: no timed path from $::env(PATH_FROM) to $::env(PATH_TO)"
}
set worst [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
puts [format "path report %s: worst setup slack %.1f ps from %s to %s" $corner \
  [get_property $worst slack] [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
report_checks {*}$from -to $to_pins -path_delay max -fields {slew cap fanout} -digits 1
