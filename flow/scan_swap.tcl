# Scan flops: every DFFHQNx* becomes its SDFHx* twin, with SE on scan_en

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flops with an asynchronous reset (the reset synchronizers) have other
# masters and stay as they are. Synchronizer first stages are swapped too;
# the stitch keeps each one ahead of its own second stage.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $nets QN]} {
    dict set nets QN [odb::dbNet_create $block "${name}_unread"]
  }
  $inst rename "${name}_swapped"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable

  # SI rides on the flop's own output until the chains are stitched
  [$scan_inst findITerm SI] connect [dict get $nets QN]

  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan: $swapped flops swapped to scan flops"
dict for {master_name count} $kept {
  puts "scan: $count $master_name left as they are"
}
