# The first added NAND2 becomes an AND2, a master that no spare has
# expect: no spare cell of master AND2x2_ASAP7_75t_R
if {$case_stage eq "patch"} {
  dict for {name master} $added {
    if {[string match NAND2x1_* $master]} {
      dict set added $name AND2x2_ASAP7_75t_R
      puts "case: $name ($master) added as AND2x2_ASAP7_75t_R"
      break
    }
  }
}
