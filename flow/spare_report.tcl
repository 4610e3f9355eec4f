# Spare field report: clusters, cell counts, reach, ties, spare flops, and the field at every stage

set layout_dir $::env(CHECK_LAYOUT_DIR)
set stages {2_place 3_cts 4_global_route 5_route 5_power 5_eco 6_final}
if {[info exists ::env(SPARE_STAGES)] && [string trim $::env(SPARE_STAGES)] ne ""} {
  set stages $::env(SPARE_STAGES)
}
set spare_list $layout_dir/spares.tsv
if {[info exists ::env(SPARE_LIST)] && $::env(SPARE_LIST) ne ""} {
  set spare_list $::env(SPARE_LIST)
}
set chain_file $layout_dir/scan_chains.txt
set checked_stage [lindex $stages end]

# Failures by kind; only the first few of a kind are printed
set failure_count 0
set failure_kinds {}
proc fail {kind message} {
  incr ::failure_count
  dict incr ::failure_kinds $kind
  set seen [dict get $::failure_kinds $kind]
  if {$seen <= 12} {
    puts "FAIL: $kind: $message"
  } elseif {$seen == 13} {
    puts "FAIL: $kind: further failures of this kind are counted, not printed"
  }
}

proc finish {} {
  dict for {kind count} $::failure_kinds {
    if {$count > 12} {
      puts "FAIL: $kind: $count in all"
    }
  }
  if {$::failure_count == 0} {
    puts "SPARE REPORT PASS"
    exit 0
  }
  puts "SPARE REPORT FAIL ($::failure_count failures)"
  exit 1
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Taps, end caps, fillers and decaps hold no logic
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST
    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}}]
}

proc spare_kind {master_name} {
  if {[regexp {^(SDF|DFF)} $master_name]} {
    return flop
  }
  if {[regexp {^TIE(HI|LO)} $master_name]} {
    return tie
  }
  return gate
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

source [file join [file dirname [file normalize [info script]]] clock_domains.tcl]

# The port or flop output that drives a net through buffers
proc source_of {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return "pin [$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [input_of $inst]
  }
  return none
}

# Scan inputs and output ports that a net reaches through buffers
proc scan_loads_of {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found "pin [$inst getName]/SI"
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc print_table {header rows {left 1}} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  foreach row [concat [list $header] $rows] {
    set line ""
    set index 0
    foreach cell $row width $widths {
      append line [format [expr {$index < $left ? "  %-*s" : "  %*s"}] $width $cell]
      incr index
    }
    puts [string trimright $line]
  }
}

# Inputs
foreach path [concat [list $spare_list $chain_file] [lmap stage $stages {file join $layout_dir $stage.odb}]] {
  if {![file readable $path]} {
    fail "missing input" "cannot read $path"
  }
}
if {$failure_count > 0} {
  finish
}

# Placement's list: comment lines, one of which names the columns, then one
# spare a line, tab-separated
set listed {}
set pitches {}
set columns {}
set required {cluster role instance master x_um y_um}
set channel [open $spare_list]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[regexp {^\s*$} $line]} {
    continue
  }
  if {[string match "#*" $line]} {
    set text [string trim [string trimleft $line "#"]]
    if {[string match "cluster\t*" $text]} {
      set columns [split $text "\t"]
      foreach column $required {
        if {$column ni $columns} {
          fail "unparsed item" "$spare_list:$line_number: no column $column among [join $columns {, }]"
        }
      }
    } elseif {[regexp -nocase {pitch(?:es)?:?\s+(.*)$} $text -> pitch_text]} {
      lappend pitches $pitch_text
    }
    continue
  }
  set fields [split $line "\t"]
  if {[llength $columns] == 0 || [llength $fields] != [llength $columns]} {
    fail "unparsed item" "$spare_list:$line_number: $line"
    continue
  }
  set row {}
  foreach column $columns field $fields {
    dict set row $column $field
  }
  foreach column {cluster role instance master x_um y_um region domain} {
    set $column [expr {[dict exists $row $column] ? [dict get $row $column] : ""}]
  }
  if {![string is integer -strict $cluster] || ![string is double -strict $x_um] || ![string is double -strict $y_um] ||
      ![regexp {^spare_(\d+)_(\S+)$} $instance -> name_cluster name_role] ||
      [scan $name_cluster %d] != $cluster || $name_role ne $role || $master eq ""} {
    fail "unparsed item" "$spare_list:$line_number: $line"
    continue
  }
  if {[dict exists $listed $instance]} {
    fail "unparsed item" "$spare_list:$line_number: $instance listed twice"
    continue
  }
  if {$domain eq "-"} {
    set domain ""
  }
  dict set listed $instance [list $cluster $role $master $x_um $y_um $domain $region]
}
close $channel
if {[llength $columns] == 0} {
  fail "unparsed item" "$spare_list has no line naming its columns"
}
if {[dict size $listed] == 0} {
  fail "no spare" "$spare_list lists no spare"
}

# Scan chains as listed: a header line a chain, then its flops from scan_in to scan_out
set chain_domain {}
set chain_length {}
set chain_flops {}
set chain_of {}
set channel [open $chain_file]
set line_number 0
set chain ""
while {[gets $channel line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\d+) \S+ \S+$} $line -> chain domain length]} {
    dict set chain_domain $chain $domain
    dict set chain_length $chain $length
    dict set chain_flops $chain {}
  } elseif {$chain ne "" && [regexp {^\S+$} $line]} {
    set position [llength [dict get $chain_flops $chain]]
    dict lappend chain_flops $chain $line
    if {[dict exists $chain_of $line]} {
      fail "unparsed item" "$chain_file:$line_number: $line listed twice"
    }
    dict set chain_of $line [list $chain $position]
  } else {
    fail "unparsed item" "$chain_file:$line_number: $line"
  }
}
close $channel
if {[dict size $chain_domain] == 0} {
  fail "unparsed item" "$chain_file lists no chain"
}

# Chain lengths per domain, from the list
set lengths_of {}
dict for {chain flops} $chain_flops {
  if {[llength $flops] != [dict get $chain_length $chain]} {
    fail "scan chain" "chain $chain lists [llength $flops] flops, its header says [dict get $chain_length $chain]"
  }
  dict lappend lengths_of [dict get $chain_domain $chain] [llength $flops]
}
dict for {domain lengths} $lengths_of {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  puts "chains in $domain: [join $lengths {, }] flops"
  if {$spread > 2} {
    fail "scan chain" "chains in $domain differ in length by $spread flops, limit 2"
  }
}

# Stages
# Each stage's database in turn, the checked one last. A case under test
# damages the checked database in memory before its checks.
set stage_rows {}
set orient_at_placement {}
foreach stage $stages {
  if {[ord::get_db_block] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  if {[catch {read_db [file join $layout_dir $stage.odb]} message]} {
    fail "missing input" "cannot read $stage.odb: $message"
    continue
  }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$stage eq $checked_stage && [info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case: $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
  }

  # Spares present, with their master, place and status
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    if {![regexp {^spare_\d+_\S+$} $name]} {
      fail "unparsed item" "instance $name at $stage is named as a spare but not as spare_<cluster>_<role>"
      continue
    }
    dict set found $name $inst
  }
  set missing 0
  set moved 0
  set changed 0
  set loose 0
  dict for {name entry} $listed {
    lassign $entry cluster role master x y
    if {![dict exists $found $name]} {
      fail "spare missing" "$name ($master) at $stage"
      incr missing
      continue
    }
    set inst [dict get $found $name]
    set master_now [[$inst getMaster] getName]
    if {$master_now ne $master} {
      fail "spare resized" "$name is $master_now at $stage, $master at placement"
      incr changed
    }
    set box [$inst getBBox]
    set inst_x [$box xMin]
    set inst_y [$box yMin]
    if {abs([um $inst_x] - $x) > 0.0005 || abs([um $inst_y] - $y) > 0.0005} {
      fail "spare moved" [format "%s at (%.3f, %.3f) at %s, (%.3f, %.3f) at placement" $name [um $inst_x] [um $inst_y] $stage $x $y]
      incr moved
    }
    if {[dict exists $orient_at_placement $name] && [$inst getOrient] ne [dict get $orient_at_placement $name]} {
      fail "spare moved" "$name is [$inst getOrient] at $stage, [dict get $orient_at_placement $name] at placement"
      incr moved
    }
    if {$stage eq "2_place"} {
      dict set orient_at_placement $name [$inst getOrient]
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail "spare not firm" "$name is [$inst getPlacementStatus] at $stage"
      incr loose
    }
  }
  set unlisted 0
  dict for {name inst} $found {
    if {![dict exists $listed $name]} {
      fail "spare unlisted" "$name at $stage is not in $spare_list"
      incr unlisted
    }
  }
  lappend stage_rows [list $stage [dict size $found] $missing $moved $changed $loose $unlisted]
}
if {[ord::get_db_block] eq "NULL"} {
  finish
}

# Checked database
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0} {
  fail "unparsed item" "the core of $checked_stage has no area"
  finish
}

# Spares by cluster, master and kind
set clusters {}
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\S+)$} [$inst getName] -> cluster role]} {
    set cluster [scan $cluster %d]
    dict lappend clusters $cluster $inst
    dict set spares [$inst getName] $inst
  }
}
if {[dict size $spares] == 0} {
  fail "no spare" "$checked_stage holds no spare_* instance"
  puts "spares by stage:"
  print_table {stage found missing moved resized not_firm unlisted} $stage_rows
  finish
}

# Cells, areas and utilization
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set spare_count 0
set spare_area 0.0
set by_master {}
set cell_centres {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $spares [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
    set master_name [$master getName]
    lassign [expr {[dict exists $by_master $master_name] ? [dict get $by_master $master_name] : "0 0.0"}] count total
    dict set by_master $master_name [list [incr count] [expr {$total + $area}]]
    continue
  }
  set box [$inst getBBox]
  lappend cell_centres [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set bare_utilization [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]

# Cluster centres: the middle of each cluster's bounding box
set region_of {}
dict for {name entry} $listed {
  dict set region_of [lindex $entry 0] [lindex $entry 6]
}
set centres {}
set cluster_rows {}
set by_region {}
dict for {cluster members} [lsort -integer -stride 2 $clusters] {
  set x_min Inf
  set y_min Inf
  set x_max -Inf
  set y_max -Inf
  set flop_domains {}
  foreach inst $members {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
    if {[spare_kind [[$inst getMaster] getName]] eq "flop"} {
      lappend flop_domains [clock_domain [$inst findITerm CLK]]
    }
  }
  set centre_x [expr {($x_min + $x_max) / 2.0}]
  set centre_y [expr {($y_min + $y_max) / 2.0}]
  lappend centres [list $centre_x $centre_y]
  set region [expr {[dict exists $region_of $cluster] && [dict get $region_of $cluster] ne "" ? [dict get $region_of $cluster] : "-"}]
  dict incr by_region $region
  lappend cluster_rows [list [format %03d $cluster] $region [format %.2f [um $centre_x]] [format %.2f [um $centre_y]] \
    [format "%.2fx%.2f" [um [expr {$x_max - $x_min}]] [um [expr {$y_max - $y_min}]]] [llength $members] \
    [expr {[llength $flop_domains] ? [join $flop_domains ,] : "-"}]]
}

# Reach: the largest distance from a standard cell to the nearest cluster centre
set farthest_distance -1.0
set farthest_cell ""
foreach entry $cell_centres {
  lassign $entry name x y
  set nearest Inf
  foreach centre $centres {
    lassign $centre centre_x centre_y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $farthest_distance} {
    set farthest_distance $nearest
    set farthest_cell $entry
  }
}
if {$farthest_cell eq ""} {
  fail "no cell" "$checked_stage holds no standard cell beside the spares"
  finish
}

# Ties and gates
set gate_count 0
set tie_count 0
set flop_count 0
set by_domain {}
dict for {cluster members} $clusters {
  set tag [format %03d $cluster]
  foreach level {one zero} cell {TIEHI TIELO} {
    set net [$block findNet spare_${tag}_$level]
    if {$net eq "NULL"} {
      fail "tie net" "cluster $tag has no net spare_${tag}_$level"
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match "spare_${tag}_*" [[$driver getInst] getName]] ||
        ![string match $cell* [[[$driver getInst] getMaster] getName]]} {
      fail "tie net" "spare_${tag}_$level is not driven by its cluster's $cell"
    }
    if {[llength [$net getBTerms]] > 0} {
      fail "tie net" "spare_${tag}_$level reaches a port"
    }
    foreach iterm [$net getITerms] {
      set owner [[$iterm getInst] getName]
      if {![string match "spare_${tag}_*" $owner]} {
        fail "tie net" "spare_${tag}_$level serves $owner/[[$iterm getMTerm] getName], outside its cluster"
      }
    }
    if {![$net isDoNotTouch]} {
      fail "dont_touch" "tie net spare_${tag}_$level is not dont_touch"
    }
  }
}

dict for {name inst} $spares {
  regexp {^spare_(\d+)_} $name -> tag
  set master_name [[$inst getMaster] getName]
  set kind [spare_kind $master_name]
  if {$kind eq "flop"} {
    continue
  }
  if {$kind eq "tie"} {
    incr tie_count
  } else {
    incr gate_count
  }
  if {![$inst isDoNotTouch]} {
    fail "dont_touch" "spare $kind $name is not dont_touch"
  }
  set level [expr {[string match NAND* $master_name] ? "one" : "zero"}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin $name/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        fail "spare input floating" "$pin is on no net"
      } elseif {[$net getName] ni [list spare_${tag}_one spare_${tag}_zero]} {
        fail "spare input not tied" "$pin is on [$net getName], not a tie net of cluster $tag"
      } elseif {[$net getName] ne "spare_${tag}_$level"} {
        fail "spare input not tied" "$pin is on [$net getName], expected spare_${tag}_$level"
      }
    } elseif {[$iterm isOutputSignal] && $kind eq "gate" && $net ne "NULL"} {
      fail "spare output connected" "$pin drives [$net getName]"
    }
  }
}

# Spare flops
set flop_rows {}
dict for {name inst} $spares {
  regexp {^spare_(\d+)_} $name -> tag
  if {[spare_kind [[$inst getMaster] getName]] ne "flop"} {
    continue
  }
  incr flop_count
  if {[$inst isDoNotTouch]} {
    fail "dont_touch" "spare flop $name is dont_touch"
  }
  foreach pin {D CLK SE SI QN} {
    set $pin [$inst findITerm $pin]
    if {[set $pin] eq "NULL" || [[set $pin] getNet] eq "NULL"} {
      fail "spare flop" "$name/$pin is on no net"
      set $pin NULL
    }
  }
  if {$D ne "NULL" && [[$D getNet] getName] ne "spare_${tag}_zero"} {
    fail "spare flop" "$name/D is on [[$D getNet] getName], not spare_${tag}_zero"
  }
  set domain unknown
  if {$CLK ne "NULL"} {
    set domain [clock_domain $CLK]
    set clock_net [$CLK getNet]
    if {$domain ni {clk_core clk_mesh clk_cfg}} {
      fail "spare flop clock" "$name/CLK on [$clock_net getName] reaches no clock root"
    }
    set clock_driver [driver_of $clock_net]
    set on_root [expr {[llength [$clock_net getBTerms]] > 0 || ($clock_driver ne "NULL" &&
      [string match *clock_divider* [[$clock_driver getInst] getName]])}]
    if {$checked_stage ne "2_place" && $on_root} {
      fail "spare flop clock" "$name/CLK is on the root net [$clock_net getName] of $domain, not on a leaf of its tree"
    }
    if {[dict exists $listed $name]} {
      set listed_domain [lindex [dict get $listed $name] 5]
      if {$listed_domain ne "" && $listed_domain ne $domain} {
        fail "spare flop clock" "$name is clocked by $domain, listed in $listed_domain"
      }
    }
  }
  dict incr by_domain $domain
  if {$SE ne "NULL" && [source_of [$SE getNet]] ne "port scan_en"} {
    fail "spare flop scan" "$name/SE comes from [source_of [$SE getNet]], not scan_en"
  }
  if {![dict exists $chain_of $name]} {
    fail "spare flop scan" "$name is on no chain of [file tail $chain_file]"
    lappend flop_rows [list $name $domain -]
    continue
  }
  lassign [dict get $chain_of $name] chain position
  set flops [dict get $chain_flops $chain]
  if {[dict get $chain_domain $chain] ne $domain} {
    fail "spare flop scan" "$name is clocked by $domain, on chain $chain of [dict get $chain_domain $chain]"
  }
  if {$SI ne "NULL"} {
    set expected [expr {$position == 0 ? "port scan_in\[$chain\]" : "pin [lindex $flops [expr {$position - 1}]]/QN"}]
    if {[source_of [$SI getNet]] ne $expected} {
      fail "spare flop scan" "$name/SI comes from [source_of [$SI getNet]], chain $chain lists $expected"
    }
  }
  if {$QN ne "NULL"} {
    set expected [expr {$position == [llength $flops] - 1 ? "port scan_out\[$chain\]" :
      "pin [lindex $flops [expr {$position + 1}]]/SI"}]
    set loads [scan_loads_of [$QN getNet]]
    if {$loads ne [list $expected]} {
      fail "spare flop scan" "$name/QN reaches [expr {[llength $loads] ? [join $loads {, }] : {nothing}}], chain $chain lists $expected"
    }
  }
  lappend flop_rows [list $name $domain "$chain ([expr {$position + 1}] of [llength $flops])"]
}

# Report
puts ""
puts "spare field at $checked_stage of $layout_dir"
foreach pitch $pitches {
  puts "grid pitches: $pitch"
}
print_table {figure value} [list \
  [list clusters "[dict size $clusters] ([join [lmap {region count} $by_region {format "%d %s" $count $region}] {, }])"] \
  [list "spare cells" $spare_count] \
  [list "gates, ties, flops" "$gate_count, $tie_count, $flop_count"] \
  [list "standard cells" $cell_count] \
  [list "share of cells" [format %.2f%% [expr {100.0 * $spare_count / $cell_count}]]] \
  [list "spare area" [format "%.2f um2" $spare_area]] \
  [list "share of cell area" [format %.2f%% [expr {100.0 * $spare_area / $cell_area}]]] \
  [list "utilization" [format %.2f%% $utilization]] \
  [list "utilization without spares" [format %.2f%% $bare_utilization]] \
  [list "farthest cell from a cluster" [format "%.2f um" [um $farthest_distance]]] \
  [list "  that cell" [lindex $farthest_cell 0]] \
  [list "  at" [format "(%.2f, %.2f) um" [um [lindex $farthest_cell 1]] [um [lindex $farthest_cell 2]]]]] 2
puts ""
puts "spares by master:"
set master_rows {}
foreach master [lsort [dict keys $by_master]] {
  lassign [dict get $by_master $master] count area
  lappend master_rows [list $master $count [format %.2f $area]]
}
print_table {master cells area_um2} $master_rows
puts ""
puts "spare flops by domain:"
set domain_rows {}
foreach domain [lsort [dict keys $by_domain]] {
  lappend domain_rows [list $domain [dict get $by_domain $domain]]
}
print_table {domain flops} $domain_rows
puts ""
puts "spare flops:"
print_table {flop domain chain} $flop_rows
puts ""
puts "clusters:"
print_table {cluster region x_um y_um extent_um cells flop_domain} $cluster_rows 2
puts ""
puts "spares by stage, against [file tail $spare_list] ([dict size $listed] spares):"
print_table {stage found missing moved resized not_firm unlisted} $stage_rows
puts ""
finish
