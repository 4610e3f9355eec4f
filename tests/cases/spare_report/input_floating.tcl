# Input A of the first spare NAND2 is taken off its tie net
# expect: spare input floating:

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match NAND2* [[$inst getMaster] getName]]} {
    set input [$inst findITerm A]
    set net [$input getNet]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $input disconnect
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
    break
  }
}
