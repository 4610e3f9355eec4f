# Scan chains: eight chains by location, one clock domain each, and the scan_en tree

set layout_dir $::env(LAYOUT_DIR)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
set chain_count 8

source [file join [file dirname [info script]] clock_domains.tcl]

# Scan flops by domain. A synchronizer's first stage travels with its own
# second stage, so that no chain ends on a first stage.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set second_of {}
set lone_first {}
dict for {name inst} $flops {
  if {[string match *first_stage* $name]} {
    set second [string map {first_stage second_stage} $name]
    if {[dict exists $flops $second]} {
      dict set second_of $name $second
    } else {
      dict set lone_first $name 1
    }
  }
}
set followers [dict values $second_of]

set units {}
dict for {name inst} $flops {
  if {$name in $followers} {
    continue
  }
  set domain [clock_domain [$inst findITerm CLK]]
  if {$domain eq "unknown"} {
    error "scan flop $name has no clock domain"
  }
  set members [list $inst]
  if {[dict exists $second_of $name]} {
    set second [dict get $flops [dict get $second_of $name]]
    if {[clock_domain [$second findITerm CLK]] ne $domain} {
      error "synchronizer stages $name and [$second getName] differ in clock"
    }
    lappend members $second
  }
  dict lappend units $domain $members
}

# Chains per domain: each further chain goes to the domain whose chains are
# longest, which keeps the longest chain as short as it can be
set chains_of {}
set flops_of {}
dict for {domain domain_units} $units {
  set count 0
  foreach unit $domain_units {
    incr count [llength $unit]
  }
  dict set flops_of $domain $count
  dict set chains_of $domain 1
}
if {[dict size $units] > $chain_count} {
  error "[dict size $units] clock domains for $chain_count chains"
}
for {set chain [dict size $units]} {$chain < $chain_count} {incr chain} {
  set longest ""
  set longest_length 0
  dict for {domain count} $flops_of {
    set length [expr {double($count) / [dict get $chains_of $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# Order: rows of 5.4 um, run alternately west to east and east to west
set stripe [expr {int(5.4 * $dbu)}]
proc unit_key {unit} {
  set inst [lindex $unit 0]
  lassign [$inst getLocation] x y
  set row [expr {$y / $::stripe}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}
proc compare_units {a b} {
  lassign [unit_key $a] row_a x_a
  lassign [unit_key $b] row_b x_b
  if {$row_a != $row_b} {
    return [expr {$row_a - $row_b}]
  }
  return [expr {$x_a < $x_b ? -1 : ($x_a > $x_b ? 1 : 0)}]
}

set chains {}
foreach domain [lsort [dict keys $units]] {
  set ordered [lsort -command compare_units [dict get $units $domain]]
  set count [dict get $flops_of $domain]
  set parts [dict get $chains_of $domain]
  set chain {}
  set done 0
  set part 1
  foreach unit $ordered {
    lappend chain $unit
    incr done [llength $unit]
    if {$done >= $count * $part / $parts && $part < $parts} {
      lappend chains [list $domain $chain]
      set chain {}
      incr part
    }
  }
  lappend chains [list $domain $chain]
}

# Chain ends
# The functional constraints time each chain's last register to its scan_out
# port, which leaves a core register 285 ps, so each chain ends on the unit
# of its domain placed nearest that port, taken from whichever chain holds it
# in exchange for one of its own.
proc port_center {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chain_count_built [llength $chains]
set ends {}
for {set k 0} {$k < $chain_count_built} {incr k} {
  set domain [lindex [lindex $chains $k] 0]
  lassign [port_center "scan_out\[$k\]"] port_x port_y
  set best {}
  set best_distance 0
  for {set other 0} {$other < $chain_count_built} {incr other} {
    lassign [lindex $chains $other] other_domain other_units
    if {$other_domain ne $domain} {
      continue
    }
    for {set index 0} {$index < [llength $other_units]} {incr index} {
      set unit [lindex $other_units $index]
      if {[lsearch -exact $ends $unit] >= 0} {
        continue
      }
      lassign [[lindex $unit end] getLocation] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $other $index]
        set best_distance $distance
      }
    }
  }
  lassign $best other index
  lassign [lindex $chains $other] other_domain other_units
  set unit [lindex $other_units $index]
  if {$other == $k} {
    set units [concat [lreplace $other_units $index $index] [list $unit]]
  } else {
    # The chain gives back a unit of the same size in its place, the last
    # one that is not another chain's end, so that the lengths stay as
    # partitioned.
    lassign [lindex $chains $k] domain units
    set given -1
    for {set back [expr {[llength $units] - 1}]} {$back >= 0} {incr back -1} {
      set candidate [lindex $units $back]
      if {[llength $candidate] == [llength $unit] && [lsearch -exact $ends $candidate] < 0} {
        set given $back
        break
      }
    }
    if {$given < 0} {
      error "scan: chain $k has no unit of [llength $unit] flops to give back"
    }
    lset chains $other [list $other_domain [lreplace $other_units $index $index [lindex $units $given]]]
    set units [concat [lreplace $units $given $given] [list $unit]]
  }
  lset chains $k [list $domain $units]
  lappend ends $unit
  puts [format "scan: chain %d ends on %s, %.1f um from scan_out\[%d\]" $k \
    [[lindex $unit end] getName] [expr {double($best_distance) / $dbu}] $k]
}

set stitched {}
foreach entry $chains {
  lassign $entry domain units
  set chain {}
  foreach unit $units {
    lappend chain {*}$unit
  }
  lappend stitched [list $domain $chain]
}
set chains $stitched

proc net_of_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch: scan_in[k], then each flop's QN into the next SI, then a buffer to scan_out[k]
set out_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain_file [open $layout_dir/scan_chains.txt w]
puts $chain_file "# chain domain length scan_in scan_out, then the flops from scan_in to scan_out"
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [lindex $chains $k] domain chain
  if {[string match *first_stage* [[lindex $chain end] getName]]} {
    error "chain $k ends on a synchronizer first stage"
  }
  set previous [net_of_port "scan_in\[$k\]"]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The port was tied low; the cell that drove it goes when it drives nothing else
  set out_bterm [$block findBTerm "scan_out\[$k\]"]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        set other_outputs 0
        foreach output [$driver getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $old_net} {
            incr other_outputs
          }
        }
        if {$other_outputs == 0} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_$k"]
  $out_bterm connect $out_net
  set buffer [odb::dbInst_create $block $out_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $chain_file "chain $k $domain [llength $chain] scan_in\[$k\] scan_out\[$k\]"
  foreach inst $chain {
    puts $chain_file [$inst getName]
  }
  puts "scan: chain $k, $domain, [llength $chain] flops"
}
close $chain_file

# scan_en tree: a leaf buffer for every 24 flops of a chain, a buffer per chain
# over its leaves, and the port over the chain buffers
set scan_enable [net_of_port scan_en]
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
proc place_at_centroid {inst insts} {
  set x 0
  set y 0
  foreach other $insts {
    lassign [$other getLocation] other_x other_y
    incr x $other_x
    incr y $other_y
  }
  $inst setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
  $inst setPlacementStatus PLACED
}

set leaf_size 24
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex [lindex $chains $k] 1]
  set trunk [odb::dbInst_create $block $trunk_master "scan_enable_buffer_$k"]
  set trunk_net [odb::dbNet_create $block "scan_enable_$k"]
  [$trunk findITerm A] connect $scan_enable
  [$trunk findITerm Y] connect $trunk_net
  set leaves {}
  for {set first 0} {$first < [llength $chain]} {incr first $leaf_size} {
    set group [lrange $chain $first [expr {$first + $leaf_size - 1}]]
    set index [llength $leaves]
    set leaf [odb::dbInst_create $block $leaf_master "scan_enable_buffer_${k}_$index"]
    set leaf_net [odb::dbNet_create $block "scan_enable_${k}_$index"]
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $leaf_net
    foreach inst $group {
      set se [$inst findITerm SE]
      $se disconnect
      $se connect $leaf_net
    }
    place_at_centroid $leaf $group
    lappend leaves $leaf
  }
  place_at_centroid $trunk $leaves
}
