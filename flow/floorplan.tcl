# Floorplan: core outline, macros, channels, taps, pins and power grid

set netlist $::env(NETLIST)
set sdc $::env(SDC)
set layout_dir $::env(LAYOUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views.tcl

set_thread_count 8

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $lib_files {
  read_liberty $lib
}
read_verilog $netlist
link_design knapweed_btu
read_sdc $sdc

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc snap {value grid} {
  return [expr {int(floor(double($value) / $grid)) * $grid}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Core outline from the netlist's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline was fixed at RTL freeze from release 1.0's netlist, at 52%
# and 1.2:1 (476 rows of 2,856 sites), and stays so that macros, pins and
# grid keep their places. The row count is a multiple of 8 plus 4, so that
# macros flush with the north and south core edges both have their M4 pins
# on M4 tracks.
set rows 476
set sites 2856
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]

# Margin of 2.16 um: a whole number of rows and of M4 pitches
set margin [expr {8 * $row_height}]
set core_lx $margin
set core_ly $margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [um $die_ux] [um $die_uy]] \
  -core_area [list [um $core_lx] [um $core_ly] [um $core_ux] [um $core_uy]]
source $platform_dir/openRoad/make_tracks.tcl

set core_area_um2 [expr {[um $core_width] * [um $core_height]}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
  [um $core_width] [um $core_height] $rows $sites [um $die_ux] [um $die_uy]]
puts [format "floorplan: utilization %.1f%%, width to height %.3f" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area_um2}] \
  [expr {double($core_width) / $core_height}]]

# Macros
set ring_master [$db findMaster fakeregfile_128x64]
set stack_master [$db findMaster fakeram_32x46]
set ring_width [$ring_master getWidth]
set ring_height [$ring_master getHeight]
set stack_width [$stack_master getWidth]
set stack_height [$stack_master getHeight]
set halo [expr {4 * $row_height}]

# Pin channel width: every signal pin of two facing macros leaves through the
# channel on M3, M5 and M7, at 80% of their vertical tracks.
set macro_pins 0
foreach mterm [$ring_master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr macro_pins
  }
}
set tracks_per_um 0.0
foreach layer_name {M3 M5 M7} {
  set layer [$tech findLayer $layer_name]
  set tracks_per_um [expr {$tracks_per_um + 1.0 / [um [$layer getPitchX]]}]
}
set channel_um [expr {2.0 * $macro_pins / ($tracks_per_um * 0.8)}]
set channel [expr {int(ceil($channel_um * $dbu / $site_width)) * $site_width}]

# East strip: rows beside the bands keep 14 um between halo and end cap, or
# they get no tap
set endcap_width [[$db findMaster TAPCELL_ASAP7_75t_L] getWidth]
set east_strip [expr {int(ceil((14.0 * $dbu + $halo + 2 * $endcap_width) / $site_width)) * $site_width}]

set pair_width [expr {2 * $ring_width + $channel}]
set band_width [expr {4 * $pair_width + 3 * $halo}]
set band_east [expr {$core_ux - $east_strip}]
set band_west [expr {$core_lx + [snap [expr {$band_east - $band_width - $core_lx}] $site_width]}]
puts [format "floorplan: %d signal pins a macro, pin channels %.3f um, bands %.3f to %.3f um" \
  $macro_pins [um $channel] [um $band_west] [um [expr {$band_west + $band_width}]]]

# Ring macro indices (bank, byte lane) from its instance name
proc ring_slot {name} {
  set numbers [regexp -all -inline {\d+} $name]
  if {[llength $numbers] < 2} {
    error "ring macro $name carries no bank and lane index"
  }
  return [lrange $numbers end-1 end]
}

# Banks 0 and 2 share window bytes 0 to 31, and banks 1 and 3 bytes 32 to 63,
# so each pair of a channel takes one write-data bit on two facing pins.
set band_of_bank {0 north 1 south 2 north 3 south}
set side_of_bank {0 west 1 west 2 east 3 east}

# Orientation from the LEF's pins: signal pins face the channel, and the
# clock pins, near one end of the pin edge, face the middle region
proc orientation {master band side} {
  set clock_box [[$master findMTerm [expr {[$master findMTerm wclk] ne "NULL" ? "wclk" : "clk"}]] getBBox]
  set pins_west [expr {[$clock_box xMin] == 0}]
  set clock_on_top [expr {2 * [$clock_box yMin] > [$master getHeight]}]
  set flip_x [expr {($side eq "west") == $pins_west}]
  set flip_y [expr {($band eq "south") != $clock_on_top}]
  return [lindex {R0 MX MY R180} [expr {2 * $flip_x + $flip_y}]]
}

set ring_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend ring_insts $inst
  }
}
if {[llength $ring_insts] != 16} {
  error "expected 16 ring macros, found [llength $ring_insts]"
}

set slots_taken {}
foreach inst $ring_insts {
  lassign [ring_slot [$inst getName]] bank lane
  if {$bank > 3 || $lane > 3 || [dict exists $slots_taken $bank,$lane]} {
    error "ring macro [$inst getName] has a bad or repeated index $bank,$lane"
  }
  dict set slots_taken $bank,$lane 1
  set band [dict get $band_of_bank $bank]
  set side [dict get $side_of_bank $bank]
  set x [expr {$band_west + $lane * ($pair_width + $halo)}]
  if {$side eq "east"} {
    set x [expr {$x + $ring_width + $channel}]
  }
  if {$band eq "north"} {
    set y [expr {$core_uy - $ring_height}]
  } else {
    set y $core_ly
  }
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] \
    -orientation [orientation $ring_master $band $side] -exact
  $inst setPlacementStatus FIRM
}

# Pin channel blockages
foreach lane {0 1 2 3} {
  set x1 [expr {$band_west + $lane * ($pair_width + $halo) + $ring_width}]
  set x2 [expr {$x1 + $channel}]
  odb::dbBlockage_create $block $x1 [expr {$core_uy - $ring_height}] $x2 $core_uy
  odb::dbBlockage_create $block $x1 $core_ly $x2 [expr {$core_ly + $ring_height}]
}

# Return stacks in the south-west corner, pins east towards the compressor
set stack_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_32x46"} {
    lappend stack_insts $inst
  }
}
if {[llength $stack_insts] != 2} {
  error "expected 2 return-stack macros, found [llength $stack_insts]"
}
set stack_names {}
foreach inst $stack_insts {
  lappend stack_names [$inst getName]
}
# Each stack starts a whole number of 8-row steps above the core edge, which
# keeps its M4 pins on the M4 tracks
set y $core_ly
set stack_step [expr {8 * $row_height}]
foreach name [lsort $stack_names] {
  set y [expr {$core_ly + int(ceil(double($y - $core_ly) / $stack_step)) * $stack_step}]
  place_macro -macro_name $name -location [list [um $core_lx] [um $y]] \
    -orientation [orientation $stack_master south west] -exact
  [$block findInst $name] setPlacementStatus FIRM
  set y [expr {$y + $stack_height + $halo}]
}
set stack_top [expr {$y - $halo}]

foreach inst [concat $ring_insts $stack_insts] {
  set box [$inst getBBox]
  puts [format "macro %-60s %-5s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]]]
}

# Taps. Row pieces under 14 um would get no tap, which leaves the pin
# channels without rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [um $halo] -halo_width_y [um $halo] -row_min_width 14

# Fill bus pins: bit i on the same track at both edges, alternately on M4 and
# M6, spread over the middle region between the bands
set middle_lo [expr {$core_ly + $ring_height + $halo}]
set middle_hi [expr {$core_uy - $ring_height - $halo}]
set fill_bits 0
while {[$block findBTerm "fill_in\[$fill_bits\]"] ne "NULL"} {
  incr fill_bits
}
set fill_tracks {}
foreach layer_name {M4 M6} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set ys {}
  foreach y [$grid getGridY] {
    if {$y >= $middle_lo && $y <= $middle_hi} {
      lappend ys $y
    }
  }
  set count [expr {($fill_bits + 1) / 2}]
  set step [expr {[llength $ys] / $count}]
  set first [expr {([llength $ys] - $step * ($count - 1)) / 2}]
  set picked {}
  for {set k 0} {$k < $count} {incr k} {
    lappend picked [lindex $ys [expr {$first + $k * $step}]]
  }
  dict set fill_tracks $layer_name $picked
  dict set fill_step $layer_name $step
  dict set fill_ys $layer_name $ys
}
set pin_depth 0.192
for {set bit 0} {$bit < $fill_bits} {incr bit} {
  set layer_name [expr {$bit % 2 ? "M6" : "M4"}]
  set y [um [lindex [dict get $fill_tracks $layer_name] [expr {$bit / 2}]]]
  set width [um [[$tech findLayer $layer_name] getWidth]]
  place_pin -pin_name "fill_in\[$bit\]" -layer $layer_name -location [list [expr {$pin_depth / 2}] $y] \
    -pin_size [list $pin_depth $width]
  place_pin -pin_name "fill_out\[$bit\]" -layer $layer_name \
    -location [list [expr {[um $die_ux] - $pin_depth / 2}] $y] -pin_size [list $pin_depth $width]
}

# Clock pins halfway up, between two fill tracks on M4
set ys [dict get $fill_ys M4]
set middle_track [lsearch -exact $ys [lindex [dict get $fill_tracks M4] [expr {$fill_bits / 4}]]]
set clock_y [um [lindex $ys [expr {$middle_track + [dict get $fill_step M4] / 2}]]]
set m4_width [um [[$tech findLayer M4] getWidth]]
place_pin -pin_name clk_core -layer M4 -location [list [expr {$pin_depth / 2}] $clock_y] \
  -pin_size [list $pin_depth $m4_width]
place_pin -pin_name clk_mesh -layer M4 -location [list [expr {[um $die_ux] - $pin_depth / 2}] $clock_y] \
  -pin_size [list $pin_depth $m4_width]

# Other pins where release 1.0 had them
# The pin placer put them by edge and interface near the logic they serve,
# which moves them with the netlist. The outline was frozen with them, so
# they are now placed from the list that flow/pin_places.py wrote from 1.0's
# final DEF.
# place_pin centres a pin on a whole database unit, which would move a pin of
# odd width by one unit, so each rectangle is drawn as it was.
proc place_frozen_pin {name layer x0 y0 x1 y1} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "frozen pins: the netlist has no port $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set box {}
  foreach value [list $x0 $y0 $x1 $y1] {
    lappend box [expr {round($value * $::dbu)}]
  }
  odb::dbBox_create $bpin [$::tech findLayer $layer] {*}$box
  $bpin setPlacementStatus PLACED
}
source $flow_dir/pins_frozen.tcl

# Power grid
source $flow_dir/pdn.tcl

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
