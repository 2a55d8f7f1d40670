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

# Places a macro with its lower-left corner at x y (um), snapped down to the site and row grid, and fixes it.
proc place_fixed_macro {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [expr {round(0.054 * $dbu)}]
  set row_height [expr {round(0.270 * $dbu)}]
  set x_dbu [expr {int(floor(round($x * $dbu) / double($site_width))) * $site_width}]
  set y_dbu [expr {int(floor(round($y * $dbu) / double($row_height))) * $row_height}]
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu

  # The pins are on M4. A macro whose pin centres miss the M4 tracks (offset 0.012, pitch 0.048) leaves
  # the detailed router without access points, so it moves by under one pitch, towards the core's middle.
  set pitch [expr {round(0.048 * $dbu)}]
  set offset [expr {round(0.012 * $dbu)}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_box [$iterm getBBox]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set up [expr {(($offset - $pin_y) % $pitch + $pitch) % $pitch}]
      set core [$block getCoreArea]
      set box [$inst getBBox]
      if {$up != 0 && ([$box yMin] + [$box yMax]) / 2 > ([$core yMin] + [$core yMax]) / 2} {
        set up [expr {$up - $pitch}]
      }
      $inst setLocation $x_dbu [expr {$y_dbu + $up}]
      break
    }
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-12s %-4s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# KEEP-OUTS
proc add_macro_keepout {inst halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# PINS
# Spreads pins over a stretch of an edge (um along it), on the layer's tracks, in the order given.
proc place_pins_on_edge {names edge layer low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch [dict get {M4 0.048 M5 0.048 M6 0.064 M7 0.064} $layer]
  set offset [dict get {M4 0.012 M5 0.012 M6 0.016 M7 0.016} $layer]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($high - $low) / double($count)}]
  if {$step < 2 * $pitch} {
    error "place_pins_on_edge: $count pins do not fit between $low and $high um on $layer"
  }
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      west {set location [list [expr {[$die xMin] / double($dbu)}] $along]}
      east {set location [list [expr {[$die xMax] / double($dbu)}] $along]}
      south {set location [list $along [expr {[$die yMin] / double($dbu)}]]}
      north {set location [list $along [expr {[$die yMax] / double($dbu)}]]}
    }
    set size [expr {$edge in {west east} ? {0.192 0.024} : {0.024 0.192}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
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
