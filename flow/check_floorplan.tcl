# Floorplan and scan targets, held against the floorplan and the placed design

set layout_dir $::env(LAYOUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl

set passed 0
set failed 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passed
  } else {
    incr ::failed
    puts "FAIL: $message"
  }
}

foreach lef $lef_files {
  read_lef $lef
}

# Utilization at the floorplan: netlist cells and macros over the core
read_def $layout_dir/1_floorplan.def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "floorplan: utilization %.2f%%, width to height %.3f" $utilization $aspect]
check {$utilization <= 53.0} [format "utilization %.2f%% at the floorplan, above the 52%% of the frozen outline" $utilization]
check {abs($aspect - 1.2) <= 0.01} [format "core width to height %.3f, target 1.2" $aspect]

# Outline frozen at RTL freeze: core 154.224 x 128.520 um, die 158.544 x 132.840 um
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
check {$outline eq "154.224 128.520 158.544 132.840"} "core and die $outline um, not the frozen 154.224 x 128.520 and 158.544 x 132.840"

odb::dbChip_destroy [[ord::get_db] getChip]
read_def $layout_dir/2_place.def
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# A case under test may damage the placed design here
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# Ring macros: flush with the north or south core edge, clock pins towards
# the middle, signal pins across a blocked channel from a facing macro
proc pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin [$iterm getBBox]
      return [expr {[$pin xMin] == [$box xMin] ? "west" : "east"}]
    }
  }
  return none
}

set ring_macros {}
set stack_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {lappend ring_macros $inst}
    fakeram_32x46 {lappend stack_macros $inst}
  }
}
check {[llength $ring_macros] == 16} "[llength $ring_macros] ring macros, expected 16"
check {[llength $stack_macros] == 2} "[llength $stack_macros] return-stack macros, expected 2"

set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}

foreach inst $ring_macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$box yMax] == [$core yMax]} {
    set band north
    check {$orient in {MX R180}} "$name in the north band is $orient, not MX or R180"
  } elseif {[$box yMin] == [$core yMin]} {
    set band south
    check {$orient in {R0 MY}} "$name in the south band is $orient, not R0 or MY"
  } else {
    check 0 "$name is flush with neither the north nor the south core edge"
    continue
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {![string match *clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    set y [[$iterm getBBox] yMin]
    set inward [expr {$band eq "north" ? $y < $middle : $y > $middle}]
    check $inward "clock pin [[$iterm getMTerm] getName] of $name faces the $band core edge"
  }

  # The facing macro and the blockage between them
  set side [pin_side $inst]
  set facing ""
  foreach other $ring_macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] != [$box yMin] || [pin_side $other] eq $side} {
      continue
    }
    set gap [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {$gap > 0 && $gap <= 12 * $dbu} {
      set facing $other
      set channel [expr {$side eq "east" ? [list [$box xMax] [$other_box xMin]] : [list [$other_box xMax] [$box xMin]]}]
    }
  }
  if {$facing eq ""} {
    check 0 "$name has no macro facing its pins within 12 um"
    continue
  }
  lassign $channel x1 x2
  set covered 0
  foreach blockage $blockages {
    if {[$blockage xMin] <= $x1 && [$blockage xMax] >= $x2 &&
        [$blockage yMin] <= [$box yMin] && [$blockage yMax] >= [$box yMax]} {
      set covered 1
    }
  }
  check $covered "the pin channel of $name has no placement blockage"
}

foreach inst $stack_macros {
  check {[pin_side $inst] eq "east"} "return stack [$inst getName] has its pins [pin_side $inst], away from the compressor"
}

# Halos: no cell within 1 um of a macro
set halo [expr {1 * $dbu}]
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro [concat $ring_macros $stack_macros] {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$box xMax] > [$macro_box xMin] - $halo &&
        [$box yMin] < [$macro_box yMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo} {
      incr crowded
    }
  }
}
check {$crowded == 0} "$crowded cells inside a macro halo"

# Pins by edge and interface
set pin_sides {
  retire_* west clk_core west fill_in* west
  fill_out* east m_axi_* east clk_mesh east
  s_axil_* north cfg_phase north
  rst_* south scan_* south
}
set wrong_side 0
set high_pins 0
set fill_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    check 0 "port $name has no pin"
    continue
  }
  set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$pin_box getTechLayer] getName]
  if {[$pin_box xMin] == [$die xMin]} {
    set side west
  } elseif {[$pin_box xMax] == [$die xMax]} {
    set side east
  } elseif {[$pin_box yMax] == [$die yMax]} {
    set side north
  } elseif {[$pin_box yMin] == [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  set expected ""
  foreach {pattern pattern_side} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $pattern_side
      break
    }
  }
  if {$side ne $expected} {
    incr wrong_side
    puts "port $name is on the $side edge, expected $expected"
  }
  if {![regexp {^M[1-7]$} $layer]} {
    incr high_pins
    puts "port $name is on $layer"
  }
  if {[regexp {^fill_(in|out)\[(\d+)\]$} $name -> direction bit]} {
    dict set fill_pins $bit $direction [list $layer [expr {[$pin_box yMin] + [$pin_box yMax]}]]
  }
}
check {$wrong_side == 0} "$wrong_side ports on the wrong edge"
check {$high_pins == 0} "$high_pins signal ports above M7"
set mismatched 0
dict for {bit ends} $fill_pins {
  if {![dict exists $ends in] || ![dict exists $ends out] || [dict get $ends in] ne [dict get $ends out] ||
      [lindex [dict get $ends in] 0] ni {M4 M6}} {
    incr mismatched
  }
}
check {[dict size $fill_pins] == 288 && $mismatched == 0} \
  "fill bus: [dict size $fill_pins] bits, $mismatched without matching M4 or M6 tracks at both edges"

# Signal layers set by the flow
set ranges {}
foreach script [glob $flow_dir/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_routing_layers\s.*-signal\s+(M\d)-(M\d)} $line -> low high]} {
      lappend ranges [list [file tail $script] $low $high]
    }
  }
  close $file
}
check {[llength $ranges] > 0} "no set_routing_layers -signal in the flow"
foreach range $ranges {
  lassign $range script low high
  check {[string range $high 1 end] <= 7} "$script routes signals up to $high, above M7"
}

# Scan chains: traced in the netlist from scan_in[k] to scan_out[k]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      if {[string match *clock_divider* [$cell getName]]} {
        return clk_cfg
      }
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_buffer $cell]} {
      set net NULL
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    } else {
      return none
    }
  }
  return none
}

# Scan inputs and scan outputs reached from a net through buffers
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set listed_domain {}
set listed_flops {}
set file [open $layout_dir/scan_chains.txt]
set chain -1
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) \d+ \S+ \S+$} $line -> chain domain]} {
    dict set listed_domain $chain $domain
    dict set listed_flops $chain {}
  } elseif {$chain >= 0 && [regexp {^\S+$} $line]} {
    dict lappend listed_flops $chain $line
  } else {
    check 0 "unreadable line in scan_chains.txt: $line"
  }
}
close $file
check {[dict size $listed_domain] == 8} "[dict size $listed_domain] chains listed, expected 8"

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
set lengths {}
for {set k 0} {$k < 8} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    check 0 "scan_in\[$k\] drives nothing"
    continue
  }
  set flops {}
  set domains {}
  set end ""
  set net [$port getNet]
  while {1} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      set end "[llength $next] successors after [llength $flops] flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[llength $flops] > $scan_flops} {
      set end "a loop"
      break
    }
    lappend flops [$object getName]
    dict set domains [clock_root $object] 1
    set net [[$object findITerm QN] getNet]
  }
  incr stitched [llength $flops]
  check {$end eq "scan_out\[$k\]"} "chain $k from scan_in\[$k\] ends at $end"
  check {[dict size $domains] == 1 && "none" ni [dict keys $domains]} \
    "chain $k spans the clock domains [dict keys $domains]"
  if {[llength $flops] > 0} {
    check {![string match *first_stage* [lindex $flops end]]} "chain $k ends on a synchronizer first stage"
  }
  if {[dict exists $listed_domain $k]} {
    set domain [dict get $listed_domain $k]
    check {[dict get $listed_flops $k] eq $flops} "chain $k differs from its entry in scan_chains.txt"
    check {$domain eq [lindex [dict keys $domains] 0]} \
      "chain $k is listed in $domain, traced in [dict keys $domains]"
    dict lappend lengths $domain [llength $flops]
  }
  puts "scan: chain $k, [dict keys $domains], [llength $flops] flops"
}
check {$stitched == $scan_flops} "$stitched of $scan_flops scan flops are on a chain"
dict for {domain domain_lengths} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$domain_lengths] - [tcl::mathfunc::min {*}$domain_lengths]}]
  check {$spread <= 2} "chains in $domain differ in length by $spread flops"
}

# scan_en reaches the flops through a buffer tree
set widest 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    set widest [expr {max($widest, [llength [$net getITerms]])}]
  }
}
check {$widest <= 33} "a scan-enable net has [expr {$widest - 1}] loads"

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
