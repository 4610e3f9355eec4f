# The first spare NAND2 is deleted
# expect: spare missing:

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match NAND2* [[$inst getMaster] getName]]} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
        lappend nets [$iterm getNet]
        [$iterm getNet] setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    foreach net $nets {
      $net setDoNotTouch 1
    }
    break
  }
}
