# Timing model of one mode at one corner, and the abstract, from the routed layout

set layout_dir $::env(LAYOUT_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl

set_thread_count 4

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
read_spef $layout_dir/6_final_$corner.spef
set design [[ord::get_db_block] getName]

# The model is timed from the hand-off constraints of this mode and corner,
# less their driving cells, which the model would count into every arc
# through the clock ports.
set handoff_sdc $handoff_dir/${design}_${mode}_$corner.sdc
set model_sdc $layout_dir/views_${design}_${mode}_$corner.sdc
set source [open $handoff_sdc]
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $model_sdc

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
  $handoff_dir/${design}_${mode}_$corner.lib

if {[info exists ::env(WRITE_ABSTRACT)] && $::env(WRITE_ABSTRACT) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
}
