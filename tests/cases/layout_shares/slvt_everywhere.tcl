# Every cell with an SLVT twin is swapped to it

set db [ord::get_db]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} twin_name]} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
