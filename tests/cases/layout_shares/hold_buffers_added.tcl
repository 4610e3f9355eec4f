# Unconnected buffers named as hold repair names its own, up to 12% of the standard-cell area

set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
set area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![$cell isBlock] && [$cell getType] eq "CORE"} {
    set area [expr {$area + double([$cell getWidth]) * [$cell getHeight] / ($dbu * $dbu)}]
  }
}
set count [expr {int(ceil(0.12 * $area / (0.88 * $buffer_area)))}]
for {set k 0} {$k < $count} {incr k} {
  odb::dbInst_create $block $master "hold_case_$k"
}
