# The first spare flop is clocked from the root of another domain
# expect: is clocked by

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    set clock [$inst findITerm CLK]
    set port [expr {[clock_domain $clock] eq "clk_core" ? "clk_mesh" : "clk_core"}]
    $clock disconnect
    $clock connect [[$block findBTerm $port] getNet]
    break
  }
}
