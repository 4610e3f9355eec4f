# Layout picture from a DEF

set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)
source [file dirname [file normalize [info script]]]/views.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file

# Cells, macros, blockages and pins; the supply mesh above M6 hides them
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Blockages/Placement" visible true

# Spare clusters stand out in one highlight colour
select -type Inst -name spare_* -highlight 0

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area {}
foreach value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [expr {double($value) / $dbu}]
}
save_image -area $area -width 1600 $image_file
exit
