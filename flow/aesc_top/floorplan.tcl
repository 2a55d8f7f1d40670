source $::env(AESC_ROOT)/flow/common/floorplan_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set lane_width $::env(LANE_WIDTH)
set lane_height $::env(LANE_HEIGHT)
set spine_width $::env(SPINE_WIDTH)
set row_channel $::env(ROW_CHANNEL)
set south_strip $::env(SOUTH_STRIP)
set spine_x1 [expr {$core_x1 + $lane_width}]
set spine_middle [expr {$spine_x1 + $spine_width / 2.0}]

# LANES
# Lane 2r sits left of the spine in row r, mirrored (MY) so that its west pin edge faces the spine,
# and lane 2r+1 sits right of it unturned.
set lanes [macro_instances aesc_lane]
if {[llength $lanes] != 8} {
  error "expected 8 lanes, found [llength $lanes]"
}
set index 0
foreach inst $lanes {
  set row [expr {$index / 2}]
  set y [expr {$core_y1 + $south_strip + $row * ($lane_height + $row_channel)}]
  if {$index % 2 == 0} {
    place_fixed_macro $inst $core_x1 $y MY
  } else {
    place_fixed_macro $inst [expr {$spine_x1 + $spine_width}] $y R0
  }
  incr index
}

# PINS
# clk, rst_n and the register port at the southwest corner, beside the clock generator. LLR input
# and decoded output on the south edge at the foot of the spine.
set corner_pins [concat [port_names clk] [port_names rst_n] [port_names reg_*]]
set spine_pins [concat [port_names llr_*] [port_names dec_*]]
place_pins_on_edge $corner_pins south M5 [expr {$core_x1 + 1.0}] [expr {$core_x1 + 1.0 + 0.48 * [llength $corner_pins]}]
set spine_span [expr {0.192 * [llength $spine_pins]}]
set spine_low [expr {$spine_middle - $spine_span / 2}]
set spine_high [expr {$spine_middle + $spine_span / 2}]
place_pins_on_edge $spine_pins south M5 $spine_low $spine_high

# Each lane's chains have their ports below the lane's own column, either side of the llr_ and dec_ pins:
# the left column's (lanes 0, 2, 4, 6) west of them, the right column's (lanes 1, 3, 5, 7) east of them,
# the upper rows nearest the spine and each chain's input beside its output. So no chain crosses the spine
# or runs along the south strip beyond the M6 strips beside it by more than 15 um. With every scan port east
# of the dec_ pins (up to x = 239 um), the lanes' chains ran 60 to 120 um sideways on M2 to M4 and left
# most of the top's slews (runs slew-1, slew-2). The top's own chains and scan_en sit east of the right column's.
set scan_pitch 0.192
set lane_chains 16
proc lane_scan_pins {lanes chains} {
  set names {}
  foreach lane $lanes {
    for {set chain 0} {$chain < $chains} {incr chain} {
      set index [expr {$lane * $chains + $chain}]
      lappend names "scan_in\[$index\]" "scan_out\[$index\]"
    }
  }
  return $names
}
set west_scan_pins [lane_scan_pins {0 2 4 6} $lane_chains]
set east_scan_pins [concat [port_names scan_en] [lane_scan_pins {7 5 3 1} $lane_chains]]
set top_chains [expr {[llength [port_names scan_in*]] - 8 * $lane_chains}]
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set index [expr {8 * $lane_chains + $chain}]
  lappend east_scan_pins "scan_in\[$index\]" "scan_out\[$index\]"
}
set scan_pins [concat $west_scan_pins $east_scan_pins]
if {[lsort $scan_pins] ne [lsort [port_names scan_*]]} {
  error "the scan pins in the floorplan are not the design's scan ports"
}
place_pins_on_edge $west_scan_pins south M5 [expr {$spine_low - 1.0 - $scan_pitch * [llength $west_scan_pins]}] \
  [expr {$spine_low - 1.0}]
place_pins_on_edge $east_scan_pins south M5 [expr {$spine_high + 1.0}] \
  [expr {$spine_high + 1.0 + $scan_pitch * [llength $east_scan_pins]}]

set placed [concat $corner_pins $spine_pins $scan_pins]
foreach name [port_names *] {
  if {$name ni $placed} {
    error "top pin $name has no place in the floorplan"
  }
}

