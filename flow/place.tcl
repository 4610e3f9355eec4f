# Placement: scan flops, global placement, chains, repair, legal placement and checks

set sdc $::env(SDC)
set layout_dir $::env(LAYOUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl

set_thread_count 8

foreach lib $lib_files {
  read_liberty $lib
}
read_db $layout_dir/1_floorplan.odb

# Constraints. Every object that the SDC names must exist: a message that
# one is missing or that a constraint does nothing fails the stage.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::sdc
  set messages [utl::teeStringEnd]
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|does nothing} $line]} {
      lappend unmatched $line
    }
  }
  return $unmatched
}
set unmatched [read_constraints]

source $platform_dir/setRC.tcl

# Scan flops
source $flow_dir/scan_swap.tcl
global_connect

set_dont_use $repair_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# Fill-bus stages
# The neighbours budget 500 ps at each edge, so the first stage stands just
# inside the west edge and the second just inside the east edge, in strips
# as tall as the fill pins' span.
set fill_ys {}
foreach bterm [$block getBTerms] {
  if {[string match {fill_in*} [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend fill_ys [$box yMin] [$box yMax]
  }
}
set fill_ys [lsort -integer $fill_ys]
set core [$block getCoreArea]
set fill_strip [expr {int(6.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set fill_stages [list \
  fill_west u_fill_pipe.west_stage* [$core xMin] [expr {[$core xMin] + $fill_strip}] \
  fill_east u_fill_pipe.east_stage* [expr {[$core xMax] - $fill_strip}] [$core xMax]]
foreach {name pattern x1 x2} $fill_stages {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x1 [lindex $fill_ys 0] $x2 [lindex $fill_ys end]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count != 288} {
    error "fill stage $name has $count registers, not 288"
  }
}

# Port registers
# At the grade retire_stall and cfg_phase leave the block 285 ps after the
# mean clock arrival, so each comes from a register of its own, which stands
# in a small region at its pin.
set reach [expr {int(3.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach {port pattern} {
  retire_stall u_ring_ctrl.retire_stall_n_q*
  cfg_phase u_clock_divider.phase_n_q*
} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $reach), [$core xMax] - $reach)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $reach), [$core yMax] - $reach)}]
  set region [odb::dbRegion_create $block $port]
  odb::dbBox_create $region [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]
  set group [odb::dbGroup_create $region $port]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count != 1} {
    error "region $port holds $count registers, not 1"
  }
}

# Global placement
global_placement -timing_driven -density 0.6

# Synchronizers
# Each first stage stands beside its second stage, with the inverter between
# them, so that it keeps nearly the whole period to resolve, and the
# clock-tree stage clocks both from one net. The placer had pulled the core
# reset's sampling stage 85 um toward its pin (run signoff-12: 528.3 ps
# against the 664.3 ps on which the MTBF rests).
source $flow_dir/sync_pairs.tcl
set pairs [sync_pairs $block]
foreach pair $pairs {
  lassign $pair first second between
  lassign [$second getLocation] x y
  $first setLocation [expr {$x - [[$first getMaster] getWidth]}] $y
  foreach inst $between {
    $inst setLocation [expr {$x + [[$second getMaster] getWidth]}] $y
  }
}
puts "placement: [llength $pairs] synchronizer first stages beside their second stages"

# Spare field, fixed from here on, with its flops joining the chains
source $flow_dir/spares.tcl

# Scan chains by location; the SDC then finds the clock of each scan port
source $flow_dir/scan_stitch.tcl
global_connect
lappend unmatched {*}[read_constraints]

# Port buffers, so that every port sees one LVT cell of known drive and load
buffer_ports -inputs -outputs -buffer_cell BUFx3_ASAP7_75t_L

# The later repairs take out or rebuild cells that they find slow, and in
# the first grade build one port's buffer, which synthesis had made and
# buffer_ports had left alone, went into a rebuilt gate (s_axil_wdata[23]).
# Every buffer on a port net is therefore kept as placed, but for scan_en,
# whose net the ECO stage buffers again from the port.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "scan_en"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "port buffers kept: $port_buffers"

# Repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Macro enables
# A macro clock gate and its macro read their enable from one net, and the
# clock report holds them to that through buffers alone. The timing-driven
# placer splits some of these nets with inverter pairs, which are taken out
# again here, their loads back on the net ahead of them. Keeping the nets
# out of placement's reach instead gave a placement that needed about a
# fifth more hold buffers (trials gates-c and gates-f).
proc lib_cell_is {inst property} {
  set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$lib_cell ne "" && [get_property $lib_cell $property]}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc drop_inverter_pairs {net} {
  set dropped 0
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set second [$driver getInst]
    if {[lib_cell_is $second is_buffer]} {
      set net [input_net $second]
      continue
    }
    set middle [input_net $second]
    if {![lib_cell_is $second is_inverter] || $middle eq "NULL" || [$middle getFirstOutput] eq "NULL"} {
      break
    }
    set first [[$middle getFirstOutput] getInst]
    set outer [input_net $first]
    if {![lib_cell_is $first is_inverter] || $outer eq "NULL" || [llength [$middle getITerms]] != 2} {
      break
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $outer
      }
    }
    odb::dbInst_destroy $second
    odb::dbInst_destroy $first
    odb::dbNet_destroy $net
    odb::dbNet_destroy $middle
    incr dropped
    set net $outer
  }
  return $dropped
}

set enable_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin_name {wen_in ren_in ce_in} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL"} {
        lappend enable_pins $iterm
      }
    }
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend enable_pins [$inst findITerm ENA]
  }
}
set pairs 0
foreach iterm $enable_pins {
  incr pairs [drop_inverter_pairs [$iterm getNet]]
}
puts "placement: $pairs inverter pairs taken off the macro enable nets"
global_connect

# Checks that fail the stage
set failures {}
foreach line $unmatched {
  lappend failures "constraint matches nothing: $line"
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_messages [utl::redirectStringEnd]
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_messages -> count] && $count > 0} {
  set endpoints [lmap line [lrange [regexp -all -inline -line {^\s+\S+$} $setup_messages] 0 4] {string trim $line}]
  lappend failures "$count unconstrained endpoints, first [join $endpoints]"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set tech [ord::get_db_tech]
set grid [expr {int(round([$tech getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro [$inst getName] lies off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins on no net"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "grid of $net_name: $message"
  }
}

# Placed timing at the slow corner, with the SDC's derates
estimate_parasitics -placement
report_checks -path_delay max -group_count 20 -fields {slew cap fanout} -digits 1 \
  > $layout_dir/2_place_timing.rpt
foreach clock [all_clocks] {
  set worst ""
  foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set failing [find_timing_paths -path_delay max -to $clock -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts [format "placed timing: %-9s WNS %8.1f ps TNS %10.1f ps, %d endpoints failing" \
    [get_name $clock] $worst $total [llength $failing]]
}
report_tns
report_wns

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "placement checks failed"
}

write_db $layout_dir/2_place.odb
write_def $layout_dir/2_place.def
