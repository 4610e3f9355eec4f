# Hand-off views at one corner: abstract, timing model, netlist, parasitics, layout and constraints

set sdc $::env(SDC)
set layout_dir $::env(LAYOUT_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl

set_thread_count 8

# One corner a session: with both loaded, the fast model would take the slow
# clock-to-output times.
if {$corner ni {ss ff}} {
  error "CORNER is $corner, not ss or ff"
}
set corner_tag _[string toupper $corner]_
foreach lib $lib_files {
  read_liberty [string map [list _SS_ $corner_tag] $lib]
}
read_db $layout_dir/6_final.odb

# The timing model would count the driving cell of the clock ports into
# every arc, so it is timed from a copy of the constraints without them.
file mkdir $handoff_dir
set model_sdc $layout_dir/views_[file tail $sdc]
set source [open $sdc]
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $layout_dir/6_final_$corner.spef

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

# Netlist, parasitics, layout and the constraints of every mode
file copy -force $layout_dir/6_final.v $handoff_dir/$design.v
file copy -force $layout_dir/6_final_$corner.spef $handoff_dir/${design}_$corner.spef
file copy -force $layout_dir/6_final.gds $handoff_dir/$design.gds
foreach mode_sdc [glob [file dirname $sdc]/${design}_*.sdc] {
  file copy -force $mode_sdc $handoff_dir/
}
