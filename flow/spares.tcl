# Spare field: clusters of spare gates and a spare flop on a grid, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
source [file join [file dirname [info script]] clock_domains.tcl]

proc um {value} {
  expr {double($value) / $::dbu}
}
proc dbu {value} {
  expr {int(round($value * $::dbu))}
}
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cluster
# Gates in RVT, the flavour of most of the logic; the flop is the registers'
# own scan flop. NAND2 inputs are tied high and all others low.
set cluster_cells {
  nand2_0 NAND2x1_ASAP7_75t_R one
  nand2_1 NAND2x1_ASAP7_75t_R one
  nor2_0  NOR2x1_ASAP7_75t_R  zero
  nor2_1  NOR2x1_ASAP7_75t_R  zero
  inv_0   INVx1_ASAP7_75t_R   zero
  inv_1   INVx2_ASAP7_75t_R   zero
  aoi22   AOI22x1_ASAP7_75t_R zero
  oai22   OAI22x1_ASAP7_75t_R zero
  xor2    XOR2x2_ASAP7_75t_R  zero
  xnor2   XNOR2x2_ASAP7_75t_R zero
  ao22    AO22x1_ASAP7_75t_R  zero
  buf_0   BUFx4_ASAP7_75t_R   zero
  buf_1   BUFx2_ASAP7_75t_R   zero
  buf_2   HB1xp67_ASAP7_75t_R zero
  flop    SDFHx1_ASAP7_75t_L  zero
  tiehi   TIEHIx1_ASAP7_75t_R {}
  tielo   TIELOx1_ASAP7_75t_R {}
}
set field_pitch 14.0
set control_pitch 7.0
set control_bin 10.0
set control_units {u_ring_ctrl.* u_csr.* u_cfg_bridge.* u_spill.*}

# Control region
# Bins of 10 um in which at least half of the registers belong to
# the control units. Synthesis keeps unit names on registers only, so gates
# cannot be counted.
set bin [dbu $control_bin]
set bin_registers {}
set bin_control {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
  dict incr bin_registers $key
  foreach pattern $control_units {
    if {[string match $pattern [$inst getName]]} {
      dict incr bin_control $key
      break
    }
  }
}
set control_bins {}
dict for {key count} $bin_control {
  if {2 * $count >= [dict get $bin_registers $key]} {
    dict set control_bins $key 1
  }
}
proc in_control {x y} {
  set key [list [expr {($x - [$::core xMin]) / $::bin}] [expr {($y - [$::core yMin]) / $::bin}]]
  dict exists $::control_bins $key
}

# Grid points: the field's pitch outside the control region, the dense one inside
set points {}
foreach {pitch inside} [list $field_pitch 0 $control_pitch 1] {
  set step [dbu $pitch]
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      if {[in_control $x $y] == $inside} {
        lappend points [list $x $y [expr {$inside ? "control" : "field"}]]
      }
    }
  }
}

# Keep-outs
# Macros with their pin-access strips, blockages (the pin channels), the
# port-register and fill-stage regions, and the clock roots, where the tree
# builder puts its first buffers
set keepouts {}
set macro_margin [dbu 3.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
      [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set region_margin [dbu 1.0]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [expr {[$box xMin] - $region_margin}] [expr {[$box yMin] - $region_margin}] \
      [expr {[$box xMax] + $region_margin}] [expr {[$box yMax] + $region_margin}]]
  }
}
set root_margin [dbu 8.0]
set clock_roots {}
foreach port {clk_core clk_mesh} {
  lappend clock_roots [centre [[$block findBTerm $port] getBBox]]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match $divider_gate_pattern [$inst getName]]} {
    set divider_gate $inst
    lappend clock_roots [centre [$inst getBBox]]
  }
}
foreach root $clock_roots {
  lassign $root x y
  lappend keepouts [list [expr {$x - $root_margin}] [expr {$y - $root_margin}] \
    [expr {$x + $root_margin}] [expr {$y + $root_margin}]]
}

# Fixed cells (taps, end caps) that a cluster must not cover, by row
set fixed_spans {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Cluster footprint: three rows, cells packed widest first into the row
# that is shortest so far
set rows_used 3
set row_fill [lrepeat $rows_used 0]
set footprint {}
set by_width {}
foreach {role master_name tie} $cluster_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  lappend by_width [list $role $master [$master getWidth] $tie]
}
foreach cell [lsort -integer -decreasing -index 2 $by_width] {
  lassign $cell role master width tie
  set row 0
  for {set r 1} {$r < $rows_used} {incr r} {
    if {[lindex $row_fill $r] < [lindex $row_fill $row]} {
      set row $r
    }
  }
  lappend footprint [list $role $master $tie $row [lindex $row_fill $row]]
  lset row_fill $row [expr {[lindex $row_fill $row] + $width}]
}
set cluster_width [tcl::mathfunc::max {*}$row_fill]

# Rows by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_width [[lindex [lindex [dict get $rows [lindex $row_ys 0]] 0] 3] getWidth]

proc covers_fixed {x1 x2 row_y} {
  if {![dict exists $::fixed_spans $row_y]} {
    return 0
  }
  foreach span [dict get $::fixed_spans $row_y] {
    lassign $span a1 a2
    if {$x1 < $a2 && $a1 < $x2} {
      return 1
    }
  }
  return 0
}

proc overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 1
    }
  }
  return 0
}

# A cluster at (x, y), its lower-left corner, needs its rows to hold it
proc legal_at {x y} {
  global rows rows_used row_height cluster_width keepouts placed_boxes
  for {set r 0} {$r < $rows_used} {incr r} {
    set row_y [expr {$y + $r * $row_height}]
    if {![dict exists $rows $row_y] || [covers_fixed $x [expr {$x + $cluster_width}] $row_y]} {
      return 0
    }
    set inside 0
    foreach segment [dict get $rows $row_y] {
      lassign $segment x1 x2
      if {$x >= $x1 && $x + $cluster_width <= $x2} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + $rows_used * $row_height}]]
  expr {![overlaps $box $keepouts] && ![overlaps $box $placed_boxes]}
}

# Nearest legal corner to a grid point, searched outward over sites and rows
set search [dbu 4.0]
proc nearest_legal {px py} {
  global row_ys row_height site_width search cluster_width rows_used core
  set x0 [expr {$px - $cluster_width / 2}]
  set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
  set y0 [expr {$py - $rows_used * $row_height / 2}]
  set base [lindex $row_ys 0]
  set y0 [expr {$base + (($y0 - $base) / $row_height) * $row_height}]
  set candidates {}
  set row_steps [expr {$search / $row_height}]
  set site_steps [expr {$search / $site_width}]
  for {set r -$row_steps} {$r <= $row_steps} {incr r} {
    for {set s -$site_steps} {$s <= $site_steps} {incr s} {
      set dx [expr {$s * $site_width}]
      set dy [expr {$r * $row_height}]
      lappend candidates [list [expr {abs($dx) + abs($dy)}] [expr {$x0 + $dx}] [expr {$y0 + $dy}]]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y
    if {[legal_at $x $y]} {
      return [list $x $y]
    }
  }
  return {}
}

# Domain roots
set domain_nets [dict create \
  clk_core [[$block findBTerm clk_core] getNet] \
  clk_mesh [[$block findBTerm clk_mesh] getNet] \
  clk_cfg [[$divider_gate findITerm GCLK] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]

# Registers for the spare flops' domains: the majority of the 16 nearest
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend registers [list {*}[centre [$inst getBBox]] [clock_domain [$inst findITerm CLK]]]
  }
}
proc nearest_domain {x y} {
  set distances {}
  foreach register $::registers {
    lassign $register rx ry domain
    lappend distances [list [expr {abs($rx - $x) + abs($ry - $y)}] $domain]
  }
  set votes {}
  foreach entry [lrange [lsort -integer -index 0 $distances] 0 15] {
    dict incr votes [lindex $entry 1]
  }
  set best ""
  dict for {domain count} $votes {
    if {$domain ne "unknown" && ($best eq "" || $count > [dict get $votes $best])} {
      set best $domain
    }
  }
  return $best
}

# Clusters
set placed_boxes {}
set clusters 0
set skipped 0
set table [open $::env(LAYOUT_DIR)/spares.tsv w]
puts $table "# Generated by flow/spares.tcl at placement: the spare field, pitches $field_pitch um (field) and $control_pitch um (control region)"
puts $table "# cluster\trole\tinstance\tmaster\tx_um\ty_um\tregion\tdomain"
foreach point $points {
  lassign $point px py region
  set corner [nearest_legal $px $py]
  if {$corner eq ""} {
    incr skipped
    continue
  }
  lassign $corner cx cy
  lappend placed_boxes [list $cx $cy [expr {$cx + $cluster_width}] [expr {$cy + $rows_used * $row_height}]]
  set prefix [format "spare_%03d" $clusters]
  set ties [dict create \
    one [odb::dbNet_create $block ${prefix}_one] \
    zero [odb::dbNet_create $block ${prefix}_zero]]
  set domain [nearest_domain [expr {$cx + $cluster_width / 2}] [expr {$cy + $rows_used * $row_height / 2}]]
  foreach cell $footprint {
    lassign $cell role master tie row offset
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    set row_y [expr {$cy + $row * $row_height}]
    set orient [lindex [lindex [dict get $rows $row_y] 0] 2]
    $inst setOrient $orient
    $inst setLocation [expr {$cx + $offset}] $row_y
    $inst setPlacementStatus FIRM
    switch -- $role {
      tiehi {
        [$inst findITerm H] connect [dict get $ties one]
        $inst setDoNotTouch 1
      }
      tielo {
        [$inst findITerm L] connect [dict get $ties zero]
        $inst setDoNotTouch 1
      }
      flop {
        [$inst findITerm D] connect [dict get $ties zero]
        [$inst findITerm CLK] connect [dict get $domain_nets $domain]
        [$inst findITerm SE] connect $scan_enable
        set out [odb::dbNet_create $block ${prefix}_flop_out]
        [$inst findITerm QN] connect $out
        [$inst findITerm SI] connect $out
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [dict get $ties $tie]
          }
        }
        $inst setDoNotTouch 1
      }
    }
    set box [$inst getBBox]
    puts $table [format "%d\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $clusters $role ${prefix}_$role \
      [$master getName] [um [$box xMin]] [um [$box yMin]] $region [expr {$role eq "flop" ? $domain : "-"}]]
  }
  dict for {value net} $ties {
    $net setDoNotTouch 1
  }
  incr clusters
}
close $table

set spare_count [expr {$clusters * [llength $footprint]}]
puts [format "spares: %d clusters of %d cells, %d cells; %d grid points without a legal place; %d control bins; cluster %.3f um wide" \
  $clusters [llength $footprint] $spare_count $skipped [dict size $control_bins] [um $cluster_width]]
if {$clusters == 0} {
  error "spares: no cluster placed"
}
