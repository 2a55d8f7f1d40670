# Holds a placed level and the flow's settings to the floorplan and scan targets. Exits 1 on any miss.

set level $::env(LEVEL)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# The last setting wins, and route.mk is read after config.mk.
proc config_value {level name} {
  set value ""
  foreach part {config route} {
    if {![file exists flow/$level/$part.mk]} {
      continue
    }
    set file [open flow/$level/$part.mk]
    set text [read $file]
    close $file
    foreach {match setting} [regexp -all -inline -line "^export $name\\s*=\\s*(.*)$" $text] {
      set value [string trim $setting]
    }
  }
  if {$value eq ""} {
    error "flow/$level sets no $name"
  }
  return $value
}

# A copy with one macro turned R90, which the macro checks below must refuse.
if {[info exists ::env(BAD)] && $::env(BAD) eq "rotate_macro"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      $inst setOrient R90
      $inst setPlacementStatus FIRM
      puts "rotated [$inst getName] to R90 in this copy"
      break
    }
  }
}

# A copy with one of lane 6's scan inputs moved to the east end of the south edge, which the scan pin check
# below must refuse.
if {[info exists ::env(BAD)] && $::env(BAD) eq "cross_scan_pin"} {
  set bterm [$block findBTerm "scan_in\[96\]"]
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set shift [expr {[$die xMax] - round(2.0 * $dbu) - [$box xMax]}]
    set layer [$box getTechLayer]
    set x1 [expr {[$box xMin] + $shift}]
    set x2 [expr {[$box xMax] + $shift}]
    set y1 [$box yMin]
    set y2 [$box yMax]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    odb::dbBox_create $moved $layer $x1 $y1 $x2 $y2
    $moved setPlacementStatus PLACED
  }
  puts "moved scan_in\[96\] to the east end of the south edge in this copy"
}

# TARGETS
set targets {
  aesc_lane {utilization {48 60} top_layer M6 supply_layer M6 chains 16 chain_limit 450 pin_edge west}
  aesc_top {utilization {10 60} top_layer M7 supply_layer M9 chains 10 chain_limit 450 pin_edge south}
}
set target [dict get $targets $level]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The lane counts its macros, as the partition utilization does. The top counts only its own cells
# against the area that the lanes leave free.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "aesc_lane"} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
} else {
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
}
lassign [dict get $target utilization] low high
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% outside %s to %s%%" $utilization $low $high]
}

# MACROS
# Legal orientations keep the M4 supply pins horizontal, under the M5 straps, and the pin edge
# facing east or west.
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] == 100} {
    lappend hard_blockages [$blockage getBBox]
  }
}
set hold_room_width [config_value $level HOLD_ROOM_WIDTH]
set hold_room_density [config_value $level HOLD_ROOM_DENSITY]
set hold_rooms {}
proc covers {box x1 y1 x2 y2} {
  return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}
set keepout [config_value $level MACRO_KEEPOUT]
set halo [expr {round($keepout * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MX MY R180}} {
    fail "macro $name is $orient, not R0, MX, MY or R180"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  set pin_side [expr {$orient in {R0 MX} ? "west" : "east"}]
  set to_east [um [expr {[$core xMax] - [$box xMax]}]]
  set to_north [um [expr {[$core yMax] - [$box yMax]}]]
  set to_south [um [expr {[$box yMin] - [$core yMin]}]]
  if {$level eq "aesc_lane" && $to_east > 1.0 && $to_north > 1.0 && $to_south > 1.0} {
    fail "macro $name stands inside the logic, off the east, north and south edges"
  }
  set x1 [expr {[$box xMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y1 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set y2 [expr {min([$box yMax] + $halo, [$core yMax])}]
  set x2 [expr {min($x2, [$core xMax])}]
  set found 0
  foreach blockage $hard_blockages {
    if {[covers $blockage $x1 $y1 $x2 $y2]} {
      set found 1
    }
  }
  if {!$found} {
    fail "macro $name has no $keepout um keep-out"
  }
  set strip [expr {round($hold_room_width * $dbu)}]
  if {$strip > 0 && $pin_side eq "west"} {
    dict set hold_rooms $name [list [expr {$x1 - $strip}] [$box yMin] $x1 [$box yMax]]
  } elseif {$strip > 0} {
    dict set hold_rooms $name [list $x2 [$box yMin] [expr {$x2 + $strip}] [$box yMax]]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}

# The strip along each pin edge must still have room for the hold buffers.
dict for {name room} $hold_rooms {
  lassign $room x1 y1 x2 y2
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    set dx [expr {min([$cell xMax], $x2) - max([$cell xMin], $x1)}]
    set dy [expr {min([$cell yMax], $y2) - max([$cell yMin], $y1)}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + double($dx) * $dy}]
    }
  }
  set density [expr {100.0 * $used / (double($x2 - $x1) * ($y2 - $y1))}]
  if {$density > $hold_room_density + 10} {
    fail [format "strip on the pin edge of %s is %.0f%% full, planned %s%%" $name $density $hold_room_density]
  }
}

# SPINE AND CHANNELS
# Left lanes are mirrored so that every lane's pin edge faces the spine, and no channel between
# partitions is wider than 12 um.
if {$level eq "aesc_top"} {
  set lanes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "aesc_lane"} {
      lappend lanes $inst
    }
  }
  set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $lanes]
  if {[llength $lanes] != 8} {
    fail "found [llength $lanes] lanes, not 8"
  }
  set left {}
  set right {}
  foreach inst $lanes {
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < ([$die xMin] + [$die xMax]) / 2} {
      lappend left $inst
      set wanted MY
    } else {
      lappend right $inst
      set wanted R0
    }
    if {[$inst getOrient] ne $wanted} {
      fail "lane [$inst getName] is [$inst getOrient], not $wanted"
    }
  }
  foreach low [lrange $left 0 end-1] high [lrange $left 1 end] {
    set gap [um [expr {[[$high getBBox] yMin] - [[$low getBBox] yMax]}]]
    if {$gap > 12.0 || $gap < 0} {
      fail [format "row channel between %s and %s is %.2f um" [$low getName] [$high getName] $gap]
    }
  }
  foreach west $left east $right {
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$gap > 12.0 || $gap < 0} {
      fail [format "spine between %s and %s is %.2f um" [$west getName] [$east getName] $gap]
    }
  }
}

# PINS
set die_x1 [$die xMin]
set die_x2 [$die xMax]
set die_y1 [$die yMin]
set die_y2 [$die yMax]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne [dict get $target supply_layer]} {
        fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        break
      }
    }
    continue
  }
  switch [dict get $target pin_edge] {
    west {
      if {[$box xMin] != $die_x1} {
        fail "pin $name is not on the west edge"
      }
    }
    south {
      if {[$box yMin] != $die_y1} {
        fail "pin $name is not on the south edge"
      }
    }
  }
  set centre [um [expr {([$box xMin] + [$box xMax]) / 2 - $die_x1}]]
  set die_middle [um [expr {($die_x2 - $die_x1) / 2}]]
  if {$level eq "aesc_top" && [regexp {^(clk|rst_n|reg_)} $name] && $centre > 60.0} {
    fail [format "pin %s is %.1f um from the southwest corner" $name $centre]
  }
  if {$level eq "aesc_top" && [regexp {^(llr_|dec_)} $name] && abs($centre - $die_middle) > 40.0} {
    fail [format "pin %s is %.1f um from the foot of the spine" $name [expr {abs($centre - $die_middle)}]]
  }
  # Each lane's scan ports lie below its own column, and every scan port within 15 um beyond the 35 um M6
  # strips beside the spine, which reach 40.4 um from the middle.
  if {$level eq "aesc_top" && [regexp {^scan_(en|in|out)(\[([0-9]+)\])?$} $name -> kind bit chain]} {
    set offset [expr {$centre - $die_middle}]
    if {abs($offset) > 55.4} {
      fail [format "pin %s is %.1f um from the middle of the south edge" $name [expr {abs($offset)}]]
    }
    if {$chain ne "" && $chain < 128 && (($chain / 16) % 2 == 0) != ($offset < 0)} {
      fail [format "pin %s of lane %d is not below its lane's column" $name [expr {$chain / 16}]]
    }
  }
  if {$level eq "aesc_lane" && $name eq "clk"} {
    set offset [um [expr {abs(([$box yMin] + [$box yMax]) / 2 - ($die_y1 + $die_y2) / 2)}]]
    if {$offset > 1.0} {
      fail [format "clk is %.2f um off the middle of the west edge" $offset]
    }
  }
}

# ROUTING LAYERS
set top_layer [dict get $target top_layer]
set tech [ord::get_db_tech]
set flow_layer [config_value $level MAX_ROUTING_LAYER]
if {[[$tech findLayer $flow_layer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
  fail "flow/$level routes to $flow_layer, above $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $limit} {
        fail "net [$net getName] has wiring on [$layer getName]"
        break
      }
    }
  }
}

# SUPPLY
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
  }
}

# SCAN CHAINS
# Each chain is walked from scan_in[k] through SI pins to scan_out[k]. Buffers and inverters that repair
# put on the way are followed.
proc chain_step {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $iterm $nets]
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
          lappend pending $output
        }
      }
    }
  }
  return [list NULL $nets]
}

set chains [dict get $target chains]
set chain_limit [dict get $target chain_limit]
# The top's own chains follow the lanes' on its scan ports.
set first_port [expr {$level eq "aesc_top" ? [config_value $level SCAN_FIRST_PORT] : 0}]
set stitched 0
for {set chain $first_port} {$chain < $first_port + $chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$input getNet]
  set length 0
  set visited {}
  set reached {}
  while {$net ne "NULL"} {
    lassign [chain_step $net] next reached
    if {$next eq "NULL"} {
      break
    }
    set flop [$next getInst]
    if {[dict exists $visited [$flop getName]]} {
      fail "chain $chain loops at [$flop getName]"
      break
    }
    dict set visited [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$output eq "NULL" || [$output getNet] ni $reached} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  if {$length == 0 || $length > $chain_limit} {
    fail "chain $chain holds $length flops, limit $chain_limit"
  }
  incr stitched $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan: $stitched of $scan_flops scan flops in $chains chains"
if {$stitched != $scan_flops} {
  fail "[expr {$scan_flops - $stitched}] scan flops are in no chain"
}

# VERDICT
if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
