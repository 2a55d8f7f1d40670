# Clock wires as the tree was built (see pre_cts.tcl).
set_wire_rc -clock -layer M5

# The routing layers were stored at the floorplan. They are set again from this stage's settings, which
# may route lower than placement assumed.
source $::env(FASTROUTE_TCL)

# TOP'S M6 STRIP
# M6 over the strip of the lane next to the spine belongs to the top.
if {[info exists ::env(TOP_M6_STRIP)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] [$die xMin] [$die yMin] \
    [expr {[$die xMin] + round($::env(TOP_M6_STRIP) * $dbu)}] [$die yMax]
}
