# Netlist of a placed or routed layout for the scan flush, once every scan flop is found on exactly one chain

set platform_dir $::env(PLATFORM_DIR)
set layout_def $::env(SCAN_DEF)
set chain_file $::env(SCAN_CHAINS)
set netlist_out $::env(SCAN_NETLIST)
source [file dirname [file normalize [info script]]]/../../flow/views.tcl

foreach path [list $layout_def $chain_file] {
  if {![file readable $path]} {
    puts "FAIL: cannot read $path"
    exit 1
  }
}

foreach lef $lef_files {
  read_lef $lef
}
read_def $layout_def
set block [ord::get_db_block]

# Chain list: a header line per chain, then its flops from scan_in to scan_out
set chains {}
set chain_of {}
set failures {}
set channel [open $chain_file r]
set line_number 0
set current ""
while {[gets $channel line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)$} $line -> index domain length first_port last_port]} {
    set current $index
    dict set chains $index {}
    continue
  }
  if {$current eq "" || [llength $line] != 1} {
    puts "FAIL: $chain_file:$line_number: unparsed line: $line"
    exit 1
  }
  if {[dict exists $chain_of $line]} {
    lappend failures "$line is on chains [dict get $chain_of $line] and $current"
  }
  dict set chain_of $line $current
  dict lappend chains $current $line
}
close $channel

# A case under test may damage the layout here
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chain_of [$inst getName]]} {
      lappend failures "scan flop [$inst getName] is on no chain"
    }
  }
}
dict for {name index} $chain_of {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "chain $index lists $name, which the layout does not hold"
  } elseif {![string match SDFH* [[$inst getMaster] getName]]} {
    lappend failures "chain $index lists $name, a [[$inst getMaster] getName]"
  }
}
puts "scan netlist: [dict size $chains] chains, [dict size $chain_of] flops listed, $scan_flops scan flops in the layout"

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL: $failure"
  }
  puts "FAIL: [llength $failures] faults in the chain list"
  exit 1
}

# Taps and fillers have no model, and no function
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $netlist_out
