# Hold-buffer and SLVT shares of the final layout, and utilization at the floorplan and the end

set platform_dir $::env(PLATFORM_DIR)
set floorplan_def $::env(FLOORPLAN_DEF)
set final_def $::env(FINAL_DEF)
set hold_pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]
source [file dirname [file normalize [info script]]]/../../flow/views.tcl

# Targets of the specification, section Targets
set hold_area_limit 10.0
set slvt_cell_limit 25.0

set failures {}
foreach def_file [list $floorplan_def $final_def] {
  if {![file readable $def_file]} {
    puts "FAIL: cannot read $def_file"
    exit 1
  }
}

foreach lef $lef_files {
  read_lef $lef
}

# Taps, end caps, fillers and decaps hold no logic
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}}]
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Cells and macros over the core area, in percent
proc utilization {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  if {$core_area <= 0} {
    error "the core has no area"
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![physical_only $master]} {
      set used [expr {$used + [master_area $master]}]
    }
  }
  return [expr {100.0 * $used / $core_area}]
}

# Floorplan
read_def $floorplan_def
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
  puts "FAIL: $floorplan_def holds no cells"
  exit 1
}
set floorplan_utilization [utilization $block]
odb::dbChip_destroy [[ord::get_db] getChip]

# Final layout
read_def $final_def
set block [ord::get_db_block]

# A case under test may change the layout here
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set cell_count 0
set cell_area 0.0
set slvt_count 0
set hold_count 0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set area [master_area $master]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
  if {[string match $hold_pattern [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
}
if {$cell_count == 0} {
  puts "FAIL: $final_def holds no standard cells"
  exit 1
}

# Hold repair inserts only buffers and delay cells; any other master under
# the pattern means the pattern names cells of another step.
dict for {master_name count} $hold_masters {
  if {![regexp {^(BUF|HB)} $master_name]} {
    lappend failures "$count cells named $hold_pattern are $master_name, not buffers"
  }
}

set final_utilization [utilization $block]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]

puts [format "FIGURE utilization_floorplan_pct %.2f" $floorplan_utilization]
puts [format "FIGURE utilization_final_pct %.2f" $final_utilization]
puts [format "FIGURE standard_cells %d" $cell_count]
puts [format "FIGURE standard_cell_area_um2 %.2f" $cell_area]
puts [format "FIGURE hold_buffers %d" $hold_count]
puts [format "FIGURE hold_buffer_area_um2 %.2f" $hold_area]
puts [format "FIGURE hold_buffer_area_pct %.2f" $hold_share]
puts [format "FIGURE slvt_cells %d" $slvt_count]
puts [format "FIGURE slvt_cell_pct %.2f" $slvt_share]

if {$hold_share >= $hold_area_limit} {
  lappend failures [format "hold buffers take %.2f%% of standard-cell area, limit under %.0f%%" $hold_share $hold_area_limit]
}
if {$slvt_share > $slvt_cell_limit} {
  lappend failures [format "SLVT cells are %.2f%% of cells, limit %.0f%%" $slvt_share $slvt_cell_limit]
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
  puts "LAYOUT SHARES FAIL"
  exit 1
}
puts "LAYOUT SHARES PASS"
