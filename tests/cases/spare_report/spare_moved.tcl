# The first spare inverter is moved one site east and kept FIRM
# expect: spare moved:

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match INV* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    break
  }
}
