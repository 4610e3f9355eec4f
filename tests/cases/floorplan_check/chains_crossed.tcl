# The second flops of chains 0 and 7, which lie in different clock domains, trade scan inputs
# expect: chain 0 spans the clock domains

set second {}
set file [open $::env(LAYOUT_DIR)/scan_chains.txt]
set chain ""
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+)} $line -> chain]} {
    continue
  }
  if {$chain ne "" && ![string match "#*" $line]} {
    dict lappend second $chain $line
  }
}
close $file

set block [ord::get_db_block]
set a [[$block findInst [lindex [dict get $second 0] 1]] findITerm SI]
set b [[$block findInst [lindex [dict get $second 7] 1]] findITerm SI]
set net_a [$a getNet]
set net_b [$b getNet]
$a disconnect
$b disconnect
$a connect $net_b
$b connect $net_a
