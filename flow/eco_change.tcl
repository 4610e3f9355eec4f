# Functional ECO on the final database of a release: the patch from
# flow/eco_patch.py, placed beside its registers, routed incrementally

set sdc $::env(SDC)
set start_dir $::env(LAYOUT_DIR)
set eco_dir $::env(ECO_LAYOUT_DIR)
set patch_file $::env(ECO_PATCH)
set register_patterns $::env(ECO_REGISTERS)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl
source $flow_dir/stage_report.tcl

set_thread_count 8
set stage_start [clock seconds]

source $flow_dir/libraries.tcl
read_db $start_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "the patch names $name, which the database does not hold"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Cone of the named registers
# Every cell that the patch removes must lie in the fan-in of a named
# register and reach back to one, which a query from the registers finds.
set named {}
foreach inst [$block getInsts] {
  foreach pattern $register_patterns {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      dict set named [plain [$inst getName]] $inst
    }
  }
}
if {[dict size $named] == 0} {
  error "no register matches $register_patterns"
}
set cone {}
set queue {}
foreach inst [dict values $named] {
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL"} {
    lappend queue $data
  }
}
set seen_nets {}
while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $seen_nets [$net getName]]} {
    continue
  }
  dict set seen_nets [$net getName] 1
  set inst [driver_inst $net]
  if {$inst eq "" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  dict set cone [plain [$inst getName]] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
puts "eco change: [dict size $named] named registers, [dict size $cone] cells in their fan-in"

# Patch
set channel [open $patch_file]
set lines [split [read $channel] "\n"]
close $channel
set removed {}
set added {}
set reconnects {}
set connects {}
foreach line $lines {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  switch -- [lindex $line 0] {
    remove {
      lappend removed [lindex $line 1]
    }
    add {
      lappend added [lrange $line 1 2]
    }
    connect {
      lappend connects [lrange $line 1 3]
    }
    reconnect {
      lappend reconnects [lrange $line 1 3]
    }
    default {
      error "$patch_file: unparsed line: $line"
    }
  }
}

foreach name $removed {
  if {![dict exists $cone $name]} {
    error "the patch removes $name, which is not in the fan-in of the named registers"
  }
}
foreach item $reconnects {
  if {![dict exists $named [lindex $item 0]]} {
    error "the patch moves an input of [lindex $item 0], which is not a named register"
  }
}

# Nets that lose or gain pins, and the places of the removed cells
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set touched [$net getName] $net
  }
}
set freed {}
foreach name $removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend freed [$inst getLocation]
}

# New cells and nets
global_route -start_incremental
set new_insts {}
foreach item $added {
  lassign $item name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  dict set new_insts $name [odb::dbInst_create $block $master $name]
}
foreach item $connects {
  lassign $item name pin net_name
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    if {![string match "eco*_net_*" $net_name]} {
      error "the patch connects $name/$pin to $net_name, which the database does not hold"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  set iterm [[dict get $new_insts $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  $iterm connect $net
  touch $net
}
foreach item $reconnects {
  lassign $item name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    error "the patch moves $name/$pin to $net_name, which no cell drives"
  }
  $iterm connect $net
  touch $net
}

# Removed cells must have lost every load
foreach name $removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [lsearch -exact $removed [[$other getInst] getName]] < 0} {
          error "$name still drives [[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        error "$name still drives a port"
      }
    }
  }
}
foreach name $removed {
  odb::dbInst_destroy [find_inst $name]
}
set emptied 0
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
global_connect
puts "eco change: [llength $removed] cells removed, [dict size $new_insts] added, [llength $reconnects] register inputs moved, $emptied nets emptied"

# Placement
# New cells start at the middle of the named registers and then move, a
# few times over, to the middle of the cells they share a net with. Nets
# with more than eight pins pull no cell, since a long net would draw the
# cone away from its registers. Legalization follows with every other cell
# locked; the removed cells' sites are free, and fill comes out only where
# the new cells find no room.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set x 0
set y 0
foreach inst [dict values $named] {
  lassign [$inst getLocation] register_x register_y
  incr x $register_x
  incr y $register_y
}
set start_x [expr {$x / [dict size $named]}]
set start_y [expr {$y / [dict size $named]}]
foreach inst [dict values $new_insts] {
  $inst setLocation $start_x $start_y
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst [dict values $new_insts] {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        lassign [$other_inst getLocation] other_x other_y
        incr x $other_x
        incr y $other_y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    }
  }
}

set fill_masters {}
foreach vt {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Fill comes out only where legalization finds no room otherwise, in a
# window around the cells to place that widens until it does
set fill_insts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    lappend fill_insts $inst
  }
}
set removed_fill {}

proc legalize {} {
  global block dbu fill_insts removed_fill
  set movable {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend movable [$inst getLocation]
    }
  }
  set window 0.0
  while {[catch {detailed_placement} message]} {
    set window [expr {$window == 0.0 ? 0.5 : $window * 2}]
    if {$window > 20} {
      error "no room for [llength $movable] cells within 20 um of their places: $message"
    }
    puts "eco change: legalization failed, fill out within $window um: $message"
    set half [expr {int($window * $dbu)}]
    set kept_fill {}
    foreach other $fill_insts {
      lassign [$other getLocation] other_x other_y
      set near 0
      foreach place $movable {
        lassign $place x y
        if {abs($other_x - $x) <= $half && abs($other_y - $y) <= $half} {
          set near 1
          break
        }
      }
      if {$near} {
        lappend removed_fill [$other getName]
        odb::dbInst_destroy $other
      } else {
        lappend kept_fill $other
      }
    }
    set fill_insts $kept_fill
  }
}
legalize
check_placement -verbose
foreach inst [dict values $new_insts] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# Global route of the touched nets
proc reroute_touched {} {
  global touched
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
reroute_touched

# Repairs on the touched nets alone
# Every other net is marked do-not-touch for the repairs. Slew and
# capacitance come first, then setup, because the new compare is a ripple
# chain that the 1.0 equality tree was not; hold follows on the extracted
# wires. New buffers and resized drivers join the touched nets, and are
# legalized with every other cell locked.
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

proc repair_touched {kind} {
  global block touched
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
  set before [snapshot]
  global_route -start_incremental
  if {$kind eq "design"} {
    repair_design -slew_margin 5 -cap_margin 5
    repair_timing -setup -setup_margin 10
  } else {
    repair_timing -hold -hold_margin 10
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      continue
    }
    incr changed
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  legalize
  reroute_touched
  puts "eco change: $kind repair changed $changed cells"
  return $changed
}

estimate_parasitics -global_routing
repair_touched design

# Fill back into the emptied sites
set before_fill [llength [$block getInsts]]
filler_placement $fill_masters
set refill [expr {[llength [$block getInsts]] - $before_fill}]
global_connect
puts "eco change: [llength $removed_fill] fill cells removed, $refill placed back"

# Detailed route, then hold on the extracted wires, up to three rounds
proc route_touched {round} {
  global eco_dir touched
  set drc_report $eco_dir/5_eco_drc.rpt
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
  puts "eco change round $round: [dict size $touched] nets touched, $violations routing violations"
  return $violations
}

set round 1
set violations [route_touched $round]
while {1} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set worst_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco change round %d: worst hold %.1f ps" $round $worst_hold]
  if {($violations == 0 && $worst_hold >= 2.0) || $round >= 3} {
    break
  }
  incr round
  repair_touched hold
  filler_placement $fill_masters
  global_connect
  set violations [route_touched $round]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco change: [dict size $touched] nets rerouted"

write_db $eco_dir/5_eco.odb
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing "eco change" $eco_dir/5_eco_timing.rpt
puts "eco change: [expr {[clock seconds] - $stage_start}] s"
if {$violations > 0} {
  error "the ECO's detailed route left $violations violations, see $eco_dir/5_eco_drc.rpt"
}
