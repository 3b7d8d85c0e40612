# the memories' halos again, for placement and the floorplan check
set block [ord::get_db_block]
set margin [expr {round($::env(CFR_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  odb::dbBox_create $inst $margin $margin $margin $margin
}
