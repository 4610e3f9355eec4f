# A register of the release moved by one site after the edits
# expect: base-layer differences after the edits
if {$case_stage eq "edits"} {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 54}] $y
      puts "case: [$inst getName] moved from $x to [expr {$x + 54}]"
      break
    }
  }
}
