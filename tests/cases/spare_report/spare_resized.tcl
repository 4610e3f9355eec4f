# The first spare x1 inverter becomes an x3
# expect: spare resized:

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "INVx1_ASAP7_75t_R"} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_R]
    $inst setDoNotTouch 1
    break
  }
}
