# Clock trees: clk_core with clk_cfg behind the divider's gate, and clk_mesh

set sdc $::env(SDC)
set layout_dir $::env(LAYOUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl
source $flow_dir/stage_report.tcl

set_thread_count 8

source $flow_dir/libraries.tcl
read_db $layout_dir/2_place.odb
read_sdc $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform prices clock wires at 51 ohm/um; the tree's long wires run on
# M5 and above at about 19, so the builder would use too many levels.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Cells of the kit by master, for the Liberty view of a database cell
proc lib_cell_of {inst} {
  return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}

# A macro gate drives a macro clock pin and nothing else
proc is_macro_gate {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Clock gates beside their registers
# A gate sees the clock earlier than its registers by the delay of the tree
# below it, and that tree grows with the gate's distance from them. The
# placer also pulls a gate toward its enable logic, so a gate that stands
# further than gate_pull_um from the centre of its registers is moved there
# and legalized before the tree is built.
proc gate_distances {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set distances {}
  foreach inst [$block getInsts] {
    set lib_cell [lib_cell_of $inst]
    if {$lib_cell eq "" || ![get_property $lib_cell is_clock_gate] || [is_macro_gate $inst]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    if {$output ne ""} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          set box [[$iterm getInst] getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
          incr sinks
        }
      }
    }
    if {$sinks == 0} {
      error "clock gate [$inst getName] drives no register"
    }
    set box [$inst getBBox]
    set centre_x [expr {$sum_x / $sinks}]
    set centre_y [expr {$sum_y / $sinks}]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x)
      + abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)) / $dbu}]
    lappend distances [list $distance $inst $sinks $centre_x $centre_y]
  }
  if {[llength $distances] == 0} {
    error "clock tree: no clock gate found"
  }
  return [lsort -real -index 0 $distances]
}

proc report_gate_distances {when distances} {
  lassign [lindex $distances end] farthest inst sinks
  puts [format "clock gates %s: %d gates, %.1f um median and %.1f um most (%s, %d sinks) from their registers' centre" \
    $when [llength $distances] [lindex $distances [expr {[llength $distances] / 2}] 0] $farthest \
    [string map {\\ {}} [$inst getName]] $sinks]
}

set gate_pull_um 10.0
set distances [gate_distances $block]
report_gate_distances placed $distances
set gates_moved 0
foreach entry $distances {
  lassign $entry distance inst sinks centre_x centre_y
  if {$distance > $gate_pull_um && ![$inst isFixed]} {
    set box [$inst getBBox]
    $inst setLocation [expr {round($centre_x - [$box dx] / 2.0)}] [expr {round($centre_y - [$box dy] / 2.0)}]
    $inst setPlacementStatus PLACED
    incr gates_moved
  }
}
if {$gates_moved > 0} {
  detailed_placement
  report_gate_distances "with $gates_moved moved" [gate_distances $block]
}

# Macro clock gates
# Each macro clock pin has a gate of its own, which takes the place of the
# leaf buffer that would drive the pin. The builder would put the gates on a
# tree of their own, balanced apart from the registers, so each gate's clock
# input leaves the clock net now and is fed from the register tree once that
# is built. A macro clock pin on anything but its own gate stops the run.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set scope [join [lrange [split [$inst getName] .] 0 end-1] .]
  foreach pin_name {wclk rclk clk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set gate [$block findInst "$scope.u_${pin_name}_gate.u_icg"]
    set driver [[$iterm getNet] getFirstOutput]
    if {$gate eq "NULL" || $driver eq "NULL" || [$driver getInst] ne $gate} {
      error "macro pin [$inst getName]/$pin_name is not driven by its own gate $scope.u_${pin_name}_gate.u_icg"
    }
    set clock_input [$gate findITerm CLK]
    set clocks [lmap clock [get_property [get_pins [$gate getName]/CLK] clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
      error "macro gate [$gate getName] has clocks {$clocks}, expected one"
    }
    lappend macro_gates [list $gate $iterm [lindex $clocks 0]]
    $clock_input disconnect
  }
}
puts "clock tree: [llength $macro_gates] macro clock gates held back"

# Tree
# The clock-pin slew limit of 60 ps holds at the typical corner; we aim at
# 50 ps at the slow one, where the builder times the tree. Every gate gets a
# tree of its own below it, balanced against the ungated branches.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -balance_levels \
  -max_slew 50 \
  -max_skew 40

# Port delays count from the registers' mean clock arrival, which the SDC
# finds once the tree stands
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets that reach their clock's port through buffers alone
# A macro must not hang below a clock gate, or it would be clocked only
# while that gate's bank loads. clk_cfg starts at the divider's gate, so it
# has no such net.
set ungated_nets {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set ungated_nets $name {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set pending [list [$bterm getNet]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {[dict exists $ungated_nets $name [$net getName]]} {
        continue
      }
      dict set ungated_nets $name [$net getName] $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set lib_cell [lib_cell_of [$iterm getInst]]
        if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}

# Leaf drivers of the register tree: the cell on each register clock net,
# a buffer or a clock gate
set leaf_drivers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
    continue
  }
  dict set leaf_drivers [[$driver getInst] getName] [$driver getInst]
}

# Input arrival of each leaf driver whose input net has no gate between it
# and the port, and the median of each clock's. The builder can hang a few
# leaf drivers one level deeper, below another leaf, for a small group of
# far sinks (the spare flops of a domain), and those make poor feeds.
set feed_arrivals {}
set clock_feed_arrivals {}
dict for {name driver} $leaf_drivers {
  foreach driver_iterm [$driver getITerms] {
    set net [$driver_iterm getNet]
    if {![$driver_iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet $name/[[$driver_iterm getMTerm] getName]]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    if {![dict exists $ungated_nets $clock [$net getName]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    dict set feed_arrivals $name $arrival
    dict lappend clock_feed_arrivals $clock $arrival
  }
}
set feed_limits {}
dict for {clock arrivals} $clock_feed_arrivals {
  set sorted [lsort -real $arrivals]
  dict set feed_limits $clock [expr {[lindex $sorted [expr {[llength $sorted] / 2}]] + 10.0}]
}

# Macro gates at their pins, each fed from the clock input net of the
# nearest leaf driver whose input net has no gate between it and the port
# and whose input arrives within 10 ps of the clock's median, so that the
# gate stands where a leaf buffer would and the pin keeps a leaf's arrival.
# A feed net takes four macro gates at most, or the clock's gates shared
# evenly where it has too few such nets: ten gates along one band of macros
# on a single feed slowed it by about 60 ps (run signoff-10).
set clock_feed_nets {}
dict for {name arrival} $feed_arrivals {
  set driver [dict get $leaf_drivers $name]
  foreach driver_iterm [$driver getITerms] {
    set net [$driver_iterm getNet]
    if {![$driver_iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet $name/[[$driver_iterm getMTerm] getName]]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    if {$arrival <= [dict get $feed_limits $clock]} {
      dict set clock_feed_nets $clock [$net getName] 1
    }
  }
}
set clock_gate_counts {}
foreach entry $macro_gates {
  dict incr clock_gate_counts [lindex $entry 2]
}
set feed_caps {}
dict for {clock count} $clock_gate_counts {
  set nets [expr {[dict exists $clock_feed_nets $clock] ? [dict size [dict get $clock_feed_nets $clock]] : 0}]
  if {$nets == 0} {
    error "clock $clock has no leaf driver to feed its macro gates"
  }
  dict set feed_caps $clock [expr {max(4, ($count + $nets - 1) / $nets)}]
  puts "clock tree: $clock feeds $count macro gates from $nets nets, [dict get $feed_caps $clock] a net at most"
}
set feed_gates {}
foreach entry $macro_gates {
  lassign $entry gate iterm clock
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set nearest ""
  set feed ""
  set best 0
  dict for {name driver} $leaf_drivers {
    set driver_feed ""
    foreach driver_iterm [$driver getITerms] {
      set net [$driver_iterm getNet]
      if {[$driver_iterm isInputSignal] && $net ne "NULL" && [dict exists $ungated_nets $clock [$net getName]]} {
        set driver_feed $net
      }
    }
    if {$driver_feed eq "" || ![dict exists $feed_arrivals $name]
        || [dict get $feed_arrivals $name] > [dict get $feed_limits $clock]
        || ([dict exists $feed_gates [$driver_feed getName]]
            && [dict get $feed_gates [$driver_feed getName]] >= [dict get $feed_caps $clock])} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $driver
      set feed $driver_feed
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "clock $clock has no leaf driver without a clock gate before it for [$inst getName]"
  }

  # At the pin; legal placement moves it to the nearest free site
  set master [$gate getMaster]
  $gate setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $feed
  dict incr feed_gates [$feed getName]
  puts [format "clock tree: %s/%s behind %s, fed from %s beside %s" [$inst getName] [[$iterm getMTerm] getName] \
    [$gate getName] [$feed getName] [$nearest getName]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# Leaf buffers on a late branch
# The builder can hang a leaf buffer below another leaf for a small group of
# far sinks (a domain's spare flops), a level later than the rest: 85 ps
# after clk_mesh's mean in run signoff-10. A leaf buffer whose registers
# arrive more than 35 ps after their clock's mean takes its input from the
# feed net of the nearest leaf driver whose input arrives within 10 ps of the
# median and that is fed from another net, so that it stands at the level of
# the other leaves.
set register_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1} {
    dict lappend register_arrivals [get_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]
  }
}
set refed 0
dict for {name driver} $leaf_drivers {
  if {![get_property [lib_cell_of $driver] is_buffer]} {
    continue
  }
  set input ""
  set output ""
  foreach driver_iterm [$driver getITerms] {
    if {[$driver_iterm getNet] eq "NULL"} {
      continue
    }
    if {[$driver_iterm isOutputSignal]} {
      set output [$driver_iterm getNet]
    } elseif {[$driver_iterm isInputSignal]} {
      set input $driver_iterm
    }
  }
  if {$input eq "" || $output eq ""} {
    continue
  }
  set clock ""
  set sink_arrival ""
  foreach load [$output getITerms] {
    set load_inst [$load getInst]
    if {![$load isInputSignal] || ![[$load_inst getMaster] isSequential]} {
      continue
    }
    set load_pin [get_pins [$load_inst getName]/[[$load getMTerm] getName]]
    set load_clocks [get_property $load_pin clocks]
    if {[llength $load_clocks] == 1} {
      set clock [get_name [lindex $load_clocks 0]]
      set sink_arrival [get_property $load_pin arrival_max_rise]
      break
    }
  }
  if {$clock eq "" || ![dict exists $register_arrivals $clock] || ![dict exists $feed_limits $clock]} {
    continue
  }
  set values [dict get $register_arrivals $clock]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {$sink_arrival <= $mean + 35.0} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set feed ""
  set best 0
  dict for {other_name other} $leaf_drivers {
    if {$other_name eq $name || ![dict exists $feed_arrivals $other_name]
        || [dict get $feed_arrivals $other_name] > [dict get $feed_limits $clock]} {
      continue
    }
    set other_feed ""
    foreach other_iterm [$other getITerms] {
      set net [$other_iterm getNet]
      if {[$other_iterm isInputSignal] && $net ne "NULL" && [dict exists $ungated_nets $clock [$net getName]]} {
        set other_feed $net
      }
    }
    if {$other_feed eq "" || $other_feed eq $output || $other_feed eq [$input getNet]} {
      continue
    }
    lassign [$other getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$feed eq "" || $distance < $best} {
      set feed $other_feed
      set best $distance
    }
  }
  if {$feed eq ""} {
    continue
  }
  set old_net [$input getNet]
  $input disconnect
  $input connect $feed
  puts [format "clock tree: %s fed from %s, was %s (its registers %.1f ps against a mean of %.1f)" \
    $name [$feed getName] [$old_net getName] $sink_arrival $mean]
  incr refed
}
puts "clock tree: $refed leaf buffers moved up from a late branch"

# Synchronizers on one clock net
# Each first stage takes its clock from the net of its second stage, which
# stands beside it since placement, so that both see the same edge. On
# another leaf a first stage lost 38 ps of its resolution time to an earlier
# second stage (run signoff-12), or would need hold buffers before a later one.
source $flow_dir/sync_pairs.tcl
set reclocked 0
foreach pair [sync_pairs $block] {
  lassign $pair first second
  set first_clock [$first findITerm CLK]
  set second_net [[$second findITerm CLK] getNet]
  if {$second_net ne "NULL" && [$first_clock getNet] ne $second_net} {
    $first_clock disconnect
    $first_clock connect $second_net
    incr reclocked
  }
}
puts "clock tree: $reclocked synchronizer first stages clocked from their second stage's net"
estimate_parasitics -placement

# Useful skew
# Each group below ends the slowest setup paths of its clock at the slow
# corner, while the paths that start from it have hundreds of picoseconds to
# spare. Its clock pins hang behind a short chain of buffers on their leaf
# net, which delays their edge and moves slack from the outgoing paths to the
# incoming ones. Hold repair below then covers the incoming short paths.
# signoff/skew_schedule.tsv lists every pin, its offset and what it bought.
# The chain is given as its cells, the one at the pins last.
proc delay_clock_pins {group pattern buffer_cells} {
  set pins_by_net {}
  set candidates [concat [all_registers -edge_triggered -clock_pins] \
    [get_pins -quiet -of_objects [get_cells -quiet -filter "is_clock_gate == 1" *] -filter "name == CLK"]]
  foreach pin $candidates {
    set name [get_full_name $pin]
    if {[regexp $pattern $name]} {
      dict lappend pins_by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if {[dict size $pins_by_net] == 0} {
    error "useful skew: no clock pin matches $pattern"
  }
  set index 0
  dict for {net pins} $pins_by_net {
    set stage 1
    foreach buffer_cell $buffer_cells {
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -buffer_name ${group}_skew_${index}_stage${stage}_ -net_name ${group}_skew_net_${index}_stage${stage}_
      incr stage
    }
    puts "useful skew: $group, [llength $pins] pins of $net behind [join $buffer_cells {, }]"
    incr index
  }
}
delay_clock_pins delta_mode {^u_compressor\.g_lane\[[0-9]\]\.u_lane\.delta_mode_q\[[0-9]+\]\S*/CLK$} \
  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L}
# The return stacks take the tree's own arrival. With the push registered,
# their inputs kept +146 and +87 ps and their reads +150 and +153 ps at the
# tree stage without an offset (run s8-int3), so a late clock would only
# take from the read.
detailed_placement
estimate_parasitics -placement

# Tree as built
set tree_report $layout_dir/3_cts_clocks.rpt
report_cts -out_file $tree_report
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -digits 1 >> $tree_report
  report_clock_skew -scenes $corner -digits 1 >> $tree_report
}
report_stage_timing "tree, before repair" $layout_dir/3_cts_unrepaired.rpt

# Return-stack inputs
# The stack macros ask 50 ps of hold at their inputs. Hold repair pads a
# pin's whole net, so a stack input whose net also feeds registers gets a
# buffer of its own first, and the padding then stays on the branch into the
# macro instead of on the register path that shares the net.
set stack_pin_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_32x46"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set others [llength [$net getBTerms]]
    foreach load [$net getITerms] {
      if {$load ne $iterm && [$load isInputSignal]} {
        incr others
      }
    }
    if {$others == 0} {
      continue
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -buffer_name stack_input_${stack_pin_count}_ -net_name stack_input_net_${stack_pin_count}_
    incr stack_pin_count
  }
}
puts "stack inputs: $stack_pin_count pins given a buffer of their own"
detailed_placement

# Timing repair at both corners, setup first
# Setup repair aims at the 30 ps that the grade must keep at sign-off, and
# hold repair keeps that much in hand, so that it pads the short branches
# and leaves the setup-critical paths alone.
repair_timing -setup -setup_margin 30
repair_timing -hold -hold_margin 10 -setup_margin 30
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing tree $layout_dir/3_cts_timing.rpt
report_hold_buffers tree
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -digits 1 >> $tree_report
  report_clock_skew -scenes $corner -digits 1 >> $tree_report
}

write_db $layout_dir/3_cts.odb
