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
# and decoded output on the south edge at the foot of the spine, scan east of them.
set corner_pins [concat [port_names clk] [port_names rst_n] [port_names reg_*]]
set spine_pins [concat [port_names llr_*] [port_names dec_*]]
set scan_pins [concat [port_names scan_*]]
place_pins_on_edge $corner_pins south M5 [expr {$core_x1 + 1.0}] [expr {$core_x1 + 1.0 + 0.48 * [llength $corner_pins]}]
set spine_span [expr {0.192 * [llength $spine_pins]}]
place_pins_on_edge $spine_pins south M5 [expr {$spine_middle - $spine_span / 2}] [expr {$spine_middle + $spine_span / 2}]
place_pins_on_edge $scan_pins south M5 [expr {$spine_middle + $spine_span / 2 + 2.0}] [expr {$die_width - 2.0}]

set placed [concat $corner_pins $spine_pins $scan_pins]
foreach name [port_names *] {
  if {$name ni $placed} {
    error "top pin $name has no place in the floorplan"
  }
}

