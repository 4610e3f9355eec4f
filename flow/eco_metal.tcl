# Metal-only ECO on the final database of a release: the patch's cells on
# unused spare cells, wired and routed on metal and via layers alone

set sdc $::env(SDC)
set start_dir $::env(LAYOUT_DIR)
set eco_dir $::env(ECO_LAYOUT_DIR)
set patch_file $::env(ECO_PATCH)
set check_case [expr {[info exists ::env(CHECK_CASE)] ? $::env(CHECK_CASE) : ""}]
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

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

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

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc run_case {stage} {
  global check_case
  if {$check_case ne ""} {
    set ::case_stage $stage
    uplevel #0 [list source $check_case]
  }
}

# Base layers
# Every instance with its master, place, orientation and status, fill and
# taps included. The stage fails if any of it differs from the start.
proc base_layers {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc check_base_layers {start when} {
  set now [base_layers]
  set differences {}
  dict for {name item} $start {
    if {![dict exists $now $name]} {
      lappend differences "$name removed"
    } elseif {[dict get $now $name] ne $item} {
      lappend differences "$name was {$item}, is {[dict get $now $name]}"
    }
  }
  dict for {name item} $now {
    if {![dict exists $start $name]} {
      lappend differences "$name added"
    }
  }
  if {[llength $differences] > 0} {
    foreach line [lrange $differences 0 9] {
      puts "FAIL: base layer: $line"
    }
    error "[llength $differences] base-layer differences $when"
  }
  puts "eco metal: base layers unchanged $when ([dict size $now] instances)"
}

set start_cells [base_layers]

# Patch
set channel [open $patch_file]
set lines [split [read $channel] "\n"]
close $channel
set removed {}
set added {}
set connects {}
set reconnects {}
foreach line $lines {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  switch -- [lindex $line 0] {
    remove {
      lappend removed [lindex $line 1]
    }
    add {
      dict set added [lindex $line 1] [lindex $line 2]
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
run_case patch

# Spare cells
# A spare is free while its inputs are on its cluster's tie nets and its
# output is open; a flop is free while its D is on the cluster's low tie.
# Tie cells are never used.
proc tie_net {net} {
  return [expr {$net ne "NULL" && [regexp {^spare_\d+_(one|zero)$} [$net getName]]}]
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isSequential]} {
      if {$pin eq "D" && ![tie_net $net]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {![tie_net $net]} {
      return 0
    }
  }
  return 1
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock root: up through buffers and inverters to a port or another driver
proc clock_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [$driver getMaster]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[$master isSequential] || [llength $inputs] != 1 || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return [$net getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "no clock root within 64 stages"
}

set spares {}
set free {}
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> cluster role]} {
    continue
  }
  incr spare_count
  if {[string match tie* $role]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set domain ""
  if {[[$inst getMaster] isSequential]} {
    set domain [clock_root [[$inst findITerm CLK] getNet]]
  }
  dict set spares [$inst getName] [list $inst $master [center $inst] $domain]
  if {[is_free $inst]} {
    dict lappend free $master [$inst getName]
  }
}
if {$spare_count == 0} {
  error "the database holds no spare cells"
}
set free_count 0
foreach master [dict keys $free] {
  incr free_count [llength [dict get $free $master]]
}
puts "eco metal: $spare_count spare cells, $free_count free gates and flops"

# Where each added cell's neighbours are
# Each net of an added cell gives a group of places, and the cost of a
# spare is the sum over its groups of the distance to the nearest place: a
# layout net's pins (the router may join the new pin anywhere on the net),
# the registers and gates whose inputs the patch moves onto an output, and
# the spares of the other added cells on a net between them. A register or
# gate input counts three times, because the last stage's wire ends the
# path where the setup check is.
set net_of {}
set pins_of {}
foreach item $connects {
  lassign $item name pin net_name
  if {![dict exists $added $name]} {
    error "the patch connects $name, which it does not add"
  }
  dict lappend pins_of $name [list $pin $net_name]
}
set moved_to {}
foreach item $reconnects {
  lassign $item name pin net_name
  dict lappend moved_to $net_name [center [find_inst $name]]
}
set driver_of {}
set loads_of {}
dict for {name pins} $pins_of {
  foreach item $pins {
    lassign $item pin net_name
    set mterm [[[ord::get_db] findMaster [dict get $added $name]] findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "[dict get $added $name] has no pin $pin"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      dict set driver_of $net_name $name
    } else {
      dict lappend loads_of $net_name $name
    }
  }
}

# Copies of a layout signal
# Repair and hold buffering left many signals as buffer trees, whose nets
# all carry the same value. The patch names one of them, and a spare input
# takes the one with a pin nearest to it, so that no tree's root is loaded
# from far away.
proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && [regexp {^(BUF|HB)} [$master getName]]
    && ![string match spare_* [$inst getName]]}]
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set trees {}
proc buffer_tree {net} {
  global trees
  if {[dict exists $trees [$net getName]]} {
    return [dict get $trees [$net getName]]
  }
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_of_net $net]
    if {$driver eq "" || ![is_buffer $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
          lappend nets $output
        }
      }
    }
  }
  foreach item $nets {
    dict set trees [$item getName] $nets
  }
  return $nets
}

proc net_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [center [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $places
}

set net_places {}
proc layout_net_places {net_name} {
  global net_places
  if {[dict exists $net_places $net_name]} {
    return [dict get $net_places $net_name]
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    error "the patch connects to $net_name, which the database does not hold"
  }
  set places {}
  foreach copy [buffer_tree $net] {
    lappend places {*}[net_places $copy]
  }
  if {[llength $places] == 0} {
    error "$net_name has no pin in the database"
  }
  dict set net_places $net_name $places
  return $places
}

proc nearest_copy {net place} {
  lassign $place x y
  set best $net
  set best_distance ""
  foreach copy [buffer_tree $net] {
    foreach other [net_places $copy] {
      set distance [expr {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1])}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
  }
  return $best
}

# Pull of a layout signal on its new loads: one, and up to four more as
# its setup slack at SS falls below 300 ps, so that a late signal keeps the
# gates that it now feeds close to its driver, and an early one does not
# draw them away
set net_weights {}
proc net_weight {net_name} {
  global net_weights
  if {[dict exists $net_weights $net_name]} {
    return [dict get $net_weights $net_name]
  }
  set weight 1.0
  set driver [[find_net $net_name] getFirstOutput]
  if {$driver ne "NULL"} {
    set pins [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    if {[llength $pins] == 0} {
      set pins [get_pins -quiet [string map {[ \\[ ] \\]} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
    }
    set slack [expr {[llength $pins] == 1 ? [get_property $pins slack_max] : ""}]
    if {[string is double -strict $slack]} {
      set weight [expr {1.0 + 4.0 * min(1.0, max(0.0, (300.0 - $slack) / 300.0))}]
    }
  }
  dict set net_weights $net_name $weight
  return $weight
}

proc anchors {name} {
  global pins_of driver_of loads_of moved_to chosen spares added
  set groups {}
  foreach item [dict get $pins_of $name] {
    lassign $item pin net_name
    if {[dict exists $driver_of $net_name] && [dict get $driver_of $net_name] eq $name} {
      if {[dict exists $moved_to $net_name]} {
        foreach place [dict get $moved_to $net_name] {
          lappend groups [list 3 [list $place]]
        }
      }
      if {[dict exists $loads_of $net_name]} {
        foreach other [dict get $loads_of $net_name] {
          if {[dict exists $chosen $other]} {
            lappend groups [list 1 [list [lindex [dict get $spares [dict get $chosen $other]] 2]]]
          }
        }
      }
    } elseif {[dict exists $driver_of $net_name]} {
      set other [dict get $driver_of $net_name]
      if {[dict exists $chosen $other]} {
        lappend groups [list 1 [list [lindex [dict get $spares [dict get $chosen $other]] 2]]]
      }
    } elseif {$pin ne "CLK"} {
      lappend groups [list [net_weight $net_name] [layout_net_places $net_name]]
    }
  }
  return $groups
}

# Distance to each group's nearest place: the sum, and the largest
proc distances {spare groups} {
  global spares
  lassign [lindex [dict get $spares $spare] 2] x y
  set total 0.0
  set longest 0
  foreach group $groups {
    lassign $group weight places
    set nearest ""
    foreach place $places {
      lassign $place other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set total [expr {$total + $weight * $nearest}]
    set longest [expr {max($longest, $nearest)}]
  }
  return [list $total $longest]
}

# Spare master of an added cell: the same master, and SDFH for DFFHQN,
# the flop that placement swaps to its scan twin
proc spare_master {master} {
  return [string map {DFFHQN SDFH} $master]
}

proc clock_domain {name} {
  global pins_of
  foreach item [dict get $pins_of $name] {
    lassign $item pin net_name
    if {$pin eq "CLK"} {
      set net [find_net $net_name]
      if {$net eq "NULL"} {
        error "the clock $net_name of $name is not in the database"
      }
      return [clock_root $net]
    }
  }
  error "the patch gives $name no clock"
}

proc candidates {name} {
  global added free spares owner
  set master [spare_master [dict get $added $name]]
  if {![dict exists $free $master]} {
    error "no spare cell of master $master for $name"
  }
  set result {}
  foreach spare [dict get $free $master] {
    if {[dict exists $owner $spare] && [dict get $owner $spare] ne $name} {
      continue
    }
    lappend result $spare
  }
  if {[string match SDFH* $master]} {
    set domain [clock_domain $name]
    set in_domain {}
    foreach spare $result {
      if {[lindex [dict get $spares $spare] 3] eq $domain} {
        lappend in_domain $spare
      }
    }
    if {[llength $in_domain] == 0} {
      error "no unused spare flop on the clock domain of $domain for $name"
    }
    return $in_domain
  }
  if {[llength $result] == 0} {
    error "no unused spare cell of master $master left for $name ([llength [dict get $free $master]] in the field)"
  }
  return $result
}

proc best_spare {name} {
  set groups [anchors $name]
  set best ""
  set best_cost 0
  foreach spare [candidates $name] {
    set value [lindex [distances $spare $groups] 0]
    if {$best eq "" || $value < $best_cost} {
      set best $spare
      set best_cost $value
    }
  }
  return $best
}

# Mapping: in patch order, then three passes that move each cell to the
# best free spare with all its neighbours placed. The slack of the layout's
# signals comes from the routed wires.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set chosen {}
set owner {}
foreach name [dict keys $added] {
  set spare [best_spare $name]
  dict set chosen $name $spare
  dict set owner $spare $name
}
for {set pass 0} {$pass < 3} {incr pass} {
  set moves 0
  foreach name [dict keys $added] {
    set spare [best_spare $name]
    if {$spare ne [dict get $chosen $name]} {
      dict unset owner [dict get $chosen $name]
      dict set chosen $name $spare
      dict set owner $spare $name
      incr moves
    }
  }
  if {$moves == 0} {
    break
  }
}
run_case mapping

# Each spare once, free at the start, of the cell's master
set used {}
dict for {name spare} $chosen {
  if {[dict exists $used $spare]} {
    error "spare $spare is used twice, for [dict get $used $spare] and $name"
  }
  dict set used $spare $name
  if {![dict exists $spares $spare]} {
    error "$spare is not a spare cell"
  }
  set master [spare_master [dict get $added $name]]
  if {[lsearch -exact [dict get $free $master] $spare] < 0} {
    error "spare $spare is not a free spare of master $master"
  }
}

set reach {}
dict for {name spare} $chosen {
  lappend reach [expr {[lindex [distances $spare [anchors $name]] 1] / double($dbu)}]
}
set by_master {}
dict for {name spare} $chosen {
  dict incr by_master [lindex [dict get $spares $spare] 1]
}
puts "eco metal: [dict size $chosen] cells mapped onto spares: $by_master"
puts [format "eco metal: farthest net of a used spare, %.1f um away at worst (median over spares %.1f um)" \
  [tcl::mathfunc::max 0 {*}$reach] [lindex [lsort -real $reach] [expr {[llength $reach] / 2}]]]

# Edits
# Spare gates and their tie nets are dont_touch, which the database
# enforces on every connection, so each is cleared for its edit and set
# again afterwards.
set touched {}
proc touch {net} {
  global touched unrouted
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] $net
    dict set unrouted [$net getName] $net
  }
}
set unrouted {}

proc reconnect_iterm {iterm net} {
  set old [$iterm getNet]
  set inst [$iterm getInst]
  set inst_flag [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    touch $old
    set old_flag [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_flag
  }
  if {$net ne "NULL"} {
    set net_flag [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_flag
    touch $net
  }
  $inst setDoNotTouch $inst_flag
}

global_route -start_incremental

# A new register takes over the spare flop's QN net, which stays on the
# scan chain
set aliases {}
dict for {name spare} $chosen {
  set inst [lindex [dict get $spares $spare] 0]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach item [dict get $pins_of $name] {
    lassign $item pin net_name
    if {$pin eq "QN"} {
      set qn [[$inst findITerm QN] getNet]
      if {$qn eq "NULL"} {
        error "spare flop $spare has no QN net"
      }
      dict set aliases $net_name $qn
    }
  }
}

proc patch_net {net_name} {
  global aliases block
  if {[dict exists $aliases $net_name]} {
    return [dict get $aliases $net_name]
  }
  set net [find_net $net_name]
  if {$net eq "NULL"} {
    if {![string match "eco*_net_*" $net_name]} {
      error "the patch connects to $net_name, which the database does not hold"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  return $net
}

foreach item $connects {
  lassign $item name pin net_name
  set spare [dict get $chosen $name]
  set inst [lindex [dict get $spares $spare] 0]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare $spare has no pin $pin for $name"
  }
  if {$pin eq "CLK"} {
    continue
  }
  if {$pin eq "QN" && [dict exists $aliases $net_name]} {
    continue
  }
  set net [patch_net $net_name]
  if {[$iterm isInputSignal] && ![string match eco* $net_name]} {
    set net [nearest_copy $net [lindex [dict get $spares $spare] 2]]
  }
  reconnect_iterm $iterm $net
}
foreach item $reconnects {
  lassign $item name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  reconnect_iterm $iterm [patch_net $net_name]
}

# Removed cells stay placed. A cell whose output has no load left comes
# off that net; one that still drives other removed cells keeps its output,
# so that their inputs do not float.
set taken_off 0
set kept_driving 0
foreach name $removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        if {[lsearch -exact $removed [plain [[$other getInst] getName]]] < 0} {
          error "$name still drives [[$other getInst] getName]/[[$other getMTerm] getName]"
        }
        incr loads
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      error "$name still drives a port"
    }
    if {$loads > 0} {
      incr kept_driving
      continue
    }
    reconnect_iterm $iterm NULL
    incr taken_off
  }
}
set emptied 0
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    dict unset unrouted $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco metal: [llength $removed] cells out of use ($taken_off outputs taken off, $kept_driving left on dead inputs),\
 [llength $reconnects] inputs moved, $emptied nets emptied"

# Drive repair by spare buffers
# The spare gates are the weakest of their kind and lie tens of microns
# apart, so a net of many loads gets one free spare BUFx4 for every six
# loads, each by the middle of its group. A layout net that gains loads far
# from its own pins, or three or more, reaches them through a spare buffer
# by its own pin nearest to them, so that the release's driver and paths
# see one short stub more.
proc free_buffer {place} {
  global free owner spares
  set best ""
  set best_distance 0
  foreach master {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R} {
    if {![dict exists $free $master]} {
      continue
    }
    foreach spare [dict get $free $master] {
      if {[dict exists $owner $spare]} {
        continue
      }
      lassign [lindex [dict get $spares $spare] 2] x y
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "no free spare buffer left"
  }
  dict set owner $best buffer
  return $best
}

proc middle {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] item_x item_y
    incr x $item_x
    incr y $item_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set buffer_nets 0
proc buffer_loads {net loads place} {
  global spares block buffer_nets buffers
  set spare [free_buffer $place]
  set inst [lindex [dict get $spares $spare] 0]
  set output [odb::dbNet_create $block "eco_buffer_net_$buffer_nets"]
  incr buffer_nets
  $output setSigType SIGNAL
  reconnect_iterm [$inst findITerm A] $net
  reconnect_iterm [$inst findITerm Y] $output
  foreach iterm $loads {
    reconnect_iterm $iterm $output
  }
  lappend buffers $spare
  return $spare
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Groups of at most six loads, by location, a few rounds of k-means
proc load_groups {loads} {
  set count [expr {([llength $loads] + 5) / 6}]
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [center [$a getInst]] 0] - [lindex [center [$b getInst]] 0]}}}} $loads]
  set groups {}
  for {set index 0} {$index < $count} {incr index} {
    lappend groups [lrange $sorted [expr {$index * 6}] [expr {$index * 6 + 5}]]
  }
  for {set round 0} {$round < 5} {incr round} {
    set middles {}
    foreach group $groups {
      if {[llength $group] > 0} {
        lappend middles [middle $group]
      }
    }
    set groups [lrepeat [llength $middles] {}]
    foreach iterm $loads {
      lassign [center [$iterm getInst]] x y
      set best 0
      set best_distance ""
      set index 0
      foreach place $middles {
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {[llength [lindex $groups $index]] < 6 && ($best_distance eq "" || $distance < $best_distance)} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lset groups $best [concat [lindex $groups $best] [list $iterm]]
    }
  }
  return $groups
}

set buffers {}
set spare_insts {}
dict for {name spare} $chosen {
  dict set spare_insts [[lindex [dict get $spares $spare] 0] getName] 1
}

# Layout nets with new loads
set new_loads {}
dict for {name spare} $chosen {
  set inst [lindex [dict get $spares $spare] 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match eco_* [$net getName]] || [tie_net $net]} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    dict lappend new_loads [$net getName] $iterm
  }
}
set isolated 0
dict for {net_name loads} $new_loads {
  set net [find_net $net_name]
  set own {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $loads $iterm] < 0} {
      lappend own [center [$iterm getInst]]
    }
  }
  lassign [middle $loads] x y
  set nearest ""
  set branch [list $x $y]
  foreach place $own {
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set branch $place
    }
  }
  if {[llength $loads] >= 3 || ($nearest ne "" && $nearest > 20 * $dbu)} {
    buffer_loads $net $loads $branch
    incr isolated
  }
}

# Nets of the added cells with more than six loads
set split 0
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {$driver eq "" || ![dict exists $spare_insts $driver]} {
    continue
  }
  set loads [input_loads $net]
  if {[llength $loads] <= 6} {
    continue
  }
  foreach group [load_groups $loads] {
    if {[llength $group] > 0} {
      buffer_loads $net $group [middle $group]
    }
  }
  incr split
}
puts "eco metal: [llength $buffers] spare buffers wired in, $isolated layout nets reached through one, $split nets split by load"
set drive_buffers [llength $buffers]

run_case edits
check_base_layers $start_cells "after the edits"

# Routing of the nets touched since the last route
proc route_touched {} {
  global unrouted eco_dir
  foreach net [dict values $unrouted] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set unrouted {}
  global_route -end_incremental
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
  return $violations
}

set violations [route_touched]
puts "eco metal: [dict size $touched] nets touched, $violations routing violations"
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Slew repair on the routed wires
# A touched net whose slew at SS exceeds 290 ps at any pin gets a free
# spare BUFx4 by its driver, which drives the net's loads, and the
# changed nets are routed again, for up to three rounds. What is left over
# is listed for the sign-off's electrical check to judge. The target stays
# below the sign-off's 320 ps limit, whose extraction differs a little.
set slew_target 290.0
for {set round 1} {$round <= 4} {incr round} {
  set slow {}
  foreach net [dict values $touched] {
    if {[$net getSigType] ne "SIGNAL" || [tie_net $net]} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "" && $worst > $slew_target} {
      lappend slow [list $net $driver $worst]
    }
  }
  if {[llength $slow] == 0} {
    break
  }
  if {$round == 4} {
    foreach item $slow {
      lassign $item net driver worst
      puts [format "eco metal: %s still at %.0f ps of slew" [$net getName] $worst]
    }
    puts "eco metal: [llength $slow] nets over 290 ps of slew after three rounds"
    break
  }
  global_route -start_incremental
  foreach item $slow {
    lassign $item net driver worst
    set loads [input_loads $net]
    puts [format "eco metal slew round %d: %s at %.0f ps, %d loads" $round [$net getName] $worst [llength $loads]]
    buffer_loads $net $loads [center [$driver getInst]]
  }
  set violations [route_touched]
  puts "eco metal slew round $round: [llength $slow] nets buffered, $violations routing violations"
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
run_case layout
check_base_layers $start_cells "after routing"

write_db $eco_dir/5_eco.odb
report_stage_timing "eco metal" $eco_dir/5_eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair that a new placement would need
# A trial repair on the touched nets and their cells, never written,
# counts the buffers and resized cells that timing, slew and capacitance
# would take. Against each new buffer stand the free spare buffers within
# 15 and 30 um, which a further metal change could wire in.
set on_touched {}
foreach net [dict values $touched] {
  foreach iterm [$net getITerms] {
    dict set on_touched [[$iterm getInst] getName] 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $on_touched [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -global_routing
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
set repair_cells 0
set resized 0
set near 0
set far 0
set spare_buffers {}
dict for {master names} $free {
  if {[regexp {^(BUF|HB)} $master]} {
    foreach spare $names {
      if {![dict exists $owner $spare]} {
        lappend spare_buffers [lindex [dict get $spares $spare] 2]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
    continue
  }
  incr repair_cells
  lassign [center $inst] x y
  set within 0
  foreach place $spare_buffers {
    lassign $place spare_x spare_y
    set distance [expr {(abs($x - $spare_x) + abs($y - $spare_y)) / double($dbu)}]
    if {$distance <= 15.0} {
      incr near
      set within 15
      break
    } elseif {$distance <= 30.0} {
      set within 30
    }
  }
  if {$within == 30} {
    incr far
  }
}
puts "eco metal: [llength $buffers] spare buffers in all, [expr {[llength $buffers] - $drive_buffers}] of them for slew"
puts "eco metal repair: $repair_cells cells and $resized resizes needed; [llength $spare_buffers] free spare buffers,\
 $near of the new cells with one within 15 um, $far more within 30 um"
puts "eco metal: [expr {[clock seconds] - $stage_start}] s"
if {$violations > 0} {
  error "the ECO's detailed route left $violations violations, see $drc_report"
}
