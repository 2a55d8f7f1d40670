source $::env(AESC_ROOT)/flow/common/scan_stitch.tcl

# HOLD ROOM
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
