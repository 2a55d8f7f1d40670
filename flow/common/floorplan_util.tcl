# MACROS
proc macro_instances {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Places a macro with its lower-left corner at x y (um), snapped to the site and row grid, and fixes it.
proc place_fixed_macro {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [expr {round(0.054 * $dbu)}]
  set row_height [expr {round(0.270 * $dbu)}]
  set x_dbu [expr {round($x * $dbu / $site_width) * $site_width}]
  set y_dbu [expr {round($y * $dbu / $row_height) * $row_height}]
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-12s %-4s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# KEEP-OUTS
# A hard blockage keeps cells off the macro's sides, and a partial one on its pin side leaves room
# for the hold buffers that its inputs need after the clock tree.
proc add_macro_keepouts {inst halo pin_side pin_strip pin_density} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set halo_dbu [expr {round($halo * $dbu)}]
  set strip_dbu [expr {round($pin_strip * $dbu)}]
  set x1 [expr {[$box xMin] - $halo_dbu}]
  set y1 [expr {[$box yMin] - $halo_dbu}]
  set x2 [expr {[$box xMax] + $halo_dbu}]
  set y2 [expr {[$box yMax] + $halo_dbu}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  if {$pin_side eq "west"} {
    set strip [odb::dbBlockage_create $block [expr {$x1 - $strip_dbu}] $y1 $x1 $y2]
  } else {
    set strip [odb::dbBlockage_create $block $x2 $y1 [expr {$x2 + $strip_dbu}] $y2]
  }
  $strip setMaxDensity $pin_density
}

# PINS
# Spreads pins over a stretch of an edge, one every few tracks of the layer, in the order given.
proc place_pins_on_edge {names edge layer low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch [dict get {M4 0.048 M6 0.064} $layer]
  set offset [dict get {M4 0.012 M6 0.016} $layer]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($high - $low) / double($count)}]
  if {$step < 2 * $pitch} {
    error "place_pins_on_edge: [llength $names] pins do not fit between $low and $high um on $layer"
  }
  set x [expr {$edge eq "west" ? [$die xMin] / double($dbu) : [$die xMax] / double($dbu)}]
  set index 0
  foreach name $names {
    set y [expr {$low + ($index + 0.5) * $step}]
    set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
