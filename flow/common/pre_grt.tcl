# Clock wires as the tree was built (see pre_cts.tcl).
set_wire_rc -clock -layer M5

# The routing layers were stored at the floorplan. They are set again from this stage's settings, which
# may route lower than placement assumed.
source $::env(FASTROUTE_TCL)

# LAYER ADJUSTMENTS
# GRT_LAYER_ADJUSTMENTS (layer and fraction pairs) takes more of the pin-access layers' tracks out of the
# global router's hands, so that it lifts long wires to the upper layers and leaves room to reach pins.
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# TOP'S M6 STRIP
# M6 over the strip of the lane next to the spine belongs to the top.
if {[info exists ::env(TOP_M6_STRIP)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] [$die xMin] [$die yMin] \
    [expr {[$die xMin] + round($::env(TOP_M6_STRIP) * $dbu)}] [$die yMax]
}
