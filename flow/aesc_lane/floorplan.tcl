source $::env(AESC_ROOT)/flow/common/floorplan_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

# PINS
# Every pin faces the spine on the west edge, clk at the middle so that mirrored lanes take it at one height.
# Results and scan sit south of clk, the broadcast LLRs and schedule words north of it.
set south_pins [concat [port_names scan_in*] [port_names scan_out*] [port_names scan_en] \
  [port_names cand_*] [port_names cfg_*] [port_names rst_n]]
set north_pins [concat [port_names sch_*] [port_names llr_*]]
place_pin -pin_name clk -layer M4 -location [list 0 [expr {0.012 + round(($middle - 0.012) / 0.048) * 0.048}]] \
  -pin_size {0.192 0.024} -force_to_die_boundary
place_pins_on_edge $south_pins west M4 [expr {$core_y1 + 1.0}] [expr {$middle - 1.0}]
place_pins_on_edge $north_pins west M4 [expr {$middle + 1.0}] [expr {$core_y2 - 1.0}]

set placed [concat clk $south_pins $north_pins]
foreach name [port_names *] {
  if {$name ni $placed} {
    error "lane pin $name has no place in the floorplan"
  }
}

# CHANNEL MEMORY
# Three 64x64 macros stand on the east edge, pins facing west towards the PE array and the permute stage.
set channel [macro_instances fakeregfile_64x64]
if {[llength $channel] != 3} {
  error "expected 3 channel memory macros, found [llength $channel]"
}
set channel_height 28.0
set channel_gap 1.35
set channel_x [expr {$core_x2 - 8.36}]
set channel_y [expr {$middle - 1.5 * $channel_height - $channel_gap}]
foreach inst $channel {
  place_fixed_macro $inst $channel_x $channel_y R0
  set channel_y [expr {$channel_y + $channel_height + $channel_gap}]
}

# LLR BANKS
# Bank A stands on the north edge and bank B on the south edge, next to the PE array. Each macro faces
# west into a channel of its own, which takes its pins' wiring and hold buffers.
set banks [macro_instances fakeregfile_32x46]
set bank_a [lsearch -all -inline -glob [lmap inst $banks {$inst getName}] *bank_a*]
set bank_b [lsearch -all -inline -glob [lmap inst $banks {$inst getName}] *bank_b*]
if {[llength $bank_a] != 3 || [llength $bank_b] != 3} {
  error "expected 3 macros in each of bank A and bank B, found [llength $bank_a] and [llength $bank_b]"
}
set bank_width 6.08
set bank_height 16.8
set bank_channel 6.0
set bank_east [expr {$channel_x - 6.0}]
foreach inst $banks {
  set name [$inst getName]
  set north [expr {$name in $bank_a}]
  set column [lsearch -exact [expr {$north ? $bank_a : $bank_b}] $name]
  set x [expr {$bank_east - (3 - $column) * $bank_width - (2 - $column) * $bank_channel}]
  if {$north} {
    place_fixed_macro $inst $x [expr {$core_y2 - $bank_height}] MX
  } else {
    place_fixed_macro $inst $x $core_y1 R0
  }
}

