# Global placement keeps the cell density low in a strip along each macro's pin edge, so that the hold
# buffers of its inputs find room there after the clock tree. The strips are partial blockages that
# post_global_place.tcl removes again, because the detailed placer would take them as hard ones.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set strip [expr {round($::env(HOLD_ROOM_WIDTH) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || $strip == 0} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set x1 [expr {[$box xMin] - $halo - $strip}]
    set x2 [expr {[$box xMin] - $halo}]
  } else {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {[$box xMax] + $halo + $strip}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setMaxDensity $::env(HOLD_ROOM_DENSITY)
}

# ROUTE ROOM
# ROUTE_ROOMS lists boxes (x1 y1 x2 y2 in um, and a density in percent) where a unit of dense crossing nets
# sits, so that global placement spreads it to the density that its wiring needs.
if {[info exists ::env(ROUTE_ROOMS)]} {
  foreach {x1 y1 x2 y2 density} $::env(ROUTE_ROOMS) {
    set blockage [odb::dbBlockage_create $block {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
    $blockage setMaxDensity $density
    puts "route room: $x1 $y1 $x2 $y2 at $density%"
  }
}
