# THE SOUTH STRIP'S LAST ROW
# The core grid's M5 straps stop short of the lanes' halo, so the ground rail on the top edge of the south
# strip's last row, under the first row of lanes, met no strap: it was fed along the rail from the spine,
# and sign-off read 46 mV (6.6%) of ground drop on it west of the spine (run signoff-top-2). That row goes,
# with its tap and end cells. The strip's next row ends on a supply rail, which the straps reach.
source $::env(AESC_ROOT)/flow/common/floorplan_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_bottom [tcl::mathfunc::min {*}[lmap inst [macro_instances aesc_lane] {[$inst getBBox] yMin}]]
set halo_top [expr {$lane_bottom - round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set trimmed {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != $halo_top} {
    continue
  }
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] && [$cell xMin] >= [$box xMin] &&
        [$cell xMax] <= [$box xMax] && ![[$inst getMaster] isBlock]} {
      odb::dbInst_destroy $inst
    }
  }
  lappend trimmed [$row getName]
  odb::dbRow_destroy $row
}
if {[llength $trimmed] != 1} {
  error "trim_rows: expected one row under the first row of lanes, found [llength $trimmed]: $trimmed"
}
puts "trim_rows: removed $trimmed"
