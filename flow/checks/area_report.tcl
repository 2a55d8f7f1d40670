set level $::env(LEVEL)
set failures 0

# LIMITS
set hold_area_limit 10.0          ;# percent of cell area, strictly under
set slvt_limit 32.0               ;# percent of cells, at most
set partition_utilization 54.0    ;# percent, the lane's outline was fixed at it
set channel_limit 12.0            ;# um, any channel between partitions, the spine included
set plan_spine 10.8               ;# um
set plan_channel 4.32             ;# um, between lane rows
set plan_south_strip 27.0         ;# um, core edge to the first lane row
set plan_lanes 8

# The floorplan moves each lane by under one M4 pitch (0.048 um) so that its pins meet the tracks, so a gap
# may differ from the plan by up to two pitches.
set plan_tolerance 0.096          ;# um

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc verdict {pass} {
  global failures
  if {$pass} {
    return PASS
  }
  incr failures
  return FAIL
}

proc finish {} {
  global failures level
  set scope [expr {[info exists ::env(LANE_ODB)] ? "$level and design" : $level}]
  if {$failures} {
    puts "AREA FAIL $scope, failures $failures"
    exit 1
  }
  puts "AREA PASS $scope"
  exit 0
}

# INPUTS
set inputs [list $::env(ODB)]
if {[info exists ::env(LANE_ODB)]} {
  if {$level ne "aesc_top"} {
    fail "LANE_ODB is read only with the top"
    finish
  }
  lappend inputs $::env(LANE_ODB)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing database $file"
  }
}
if {$failures} {
  finish
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "$::env(ODB) holds [$block getName], not $level"
  finish
}

# DEFINITIONS
# Cell area and cell counts take every instance except fill (FILLER*) and decap (DECAP*), which LEF calls
# CORE SPACER, taps (TAPCELL*, CORE WELLTAP) and macros (the SRAMs, and the lanes at the top). Tie cells
# count. An instance of any other physical-only class fails the report, since no rule covers it.
# A hold buffer is an instance named hold<N>, the name that repair_timing -hold gives every buffer it
# inserts, in the flow's tree and route stages and in the ECO rounds alike, or an instance of the library's
# hold cells HB*. An SLVT cell is a counted cell whose master ends in _SL.
puts "definition cell: every instance but fill (FILLER*), decap (DECAP*), tap (TAPCELL*) and macros; tie cells count"
puts "definition cell area: the masters' area of those cells"
puts "definition hold buffer: an instance named hold<N> (repair_timing -hold, in the flow and in the ECO) or of a cell HB*"
puts "definition SLVT cell: a counted cell whose master name ends in _SL"
puts "definition utilization: cells, taps and macros over the core, as report_design_area counts it"

# One level's cells by class, from any database
proc measure {block} {
  set dbu [$block getDbUnitsPerMicron]
  set figures [dict create cells 0 cell_area 0.0 hold_cells 0 hold_area 0.0 slvt_cells 0 tap_area 0.0 \
    macro_area 0.0 lane_count 0 unplaced 0 hold_masters {} problems {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set class [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$inst isPlaced]} {
      dict incr figures unplaced
    }
    if {[$master isBlock]} {
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
      if {$name eq "aesc_lane"} {
        dict incr figures lane_count
      }
      continue
    }
    switch -- $class {
      CORE_SPACER {
        if {![regexp {^(FILLER|DECAP)} $name]} {
          dict lappend figures problems "spacer $name is neither fill nor decap"
        }
        continue
      }
      CORE_WELLTAP {
        if {![string match TAPCELL* $name]} {
          dict lappend figures problems "well tap $name is not a TAPCELL"
        }
        dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
        continue
      }
      CORE - CORE_TIEHIGH - CORE_TIELOW {}
      default {
        dict lappend figures problems "[$inst getName] is a $name of class $class"
        continue
      }
    }
    dict incr figures cells
    dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict lappend figures problems "[$inst getName] is a $name, of no known threshold"
    } elseif {$flavour eq "SL"} {
      dict incr figures slvt_cells
    }
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]] || [regexp {^HB[0-9]} $name]} {
      if {![regexp {^(BUF|HB)} $name]} {
        dict lappend figures problems "[$inst getName] is named as a hold buffer but is a $name"
      }
      dict incr figures hold_cells
      dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
      dict set figures hold_masters $name [expr {[dict exists $figures hold_masters $name] ?
        [dict get $figures hold_masters $name] + 1 : 1}]
    }
  }
  set core [$block getCoreArea]
  dict set figures core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return $figures
}

proc check_measured {name figures} {
  foreach problem [dict get $figures problems] {
    fail "$name: $problem"
  }
  if {[dict get $figures unplaced]} {
    fail "$name: [dict get $figures unplaced] instances are not placed"
  }
  if {[dict get $figures cells] == 0 || [dict get $figures cell_area] <= 0} {
    fail "$name: no cells"
    return 0
  }
  return 1
}

proc report_hold {scope hold_area cell_area hold_cells} {
  global hold_area_limit
  set share [expr {100.0 * $hold_area / $cell_area}]
  puts [format "%s hold_area_pct %s %.2f limit < %.2f (hold buffers %.2f um2 in %d cells, cell area %.2f um2)" \
    [verdict [expr {$share < $hold_area_limit}]] $scope $share $hold_area_limit $hold_area $hold_cells $cell_area]
}

proc report_slvt {scope slvt_cells cells} {
  global slvt_limit
  set share [expr {100.0 * $slvt_cells / $cells}]
  puts [format "%s slvt_cells_pct %s %.2f limit <= %.2f (SLVT %d of %d cells)" \
    [verdict [expr {$share <= $slvt_limit}]] $scope $share $slvt_limit $slvt_cells $cells]
}

# LEVEL
set figures [measure $block]
if {![check_measured $level $figures]} {
  finish
}
dict with figures {}
puts [format "cells %s %d, cell area %.2f um2, taps %.2f um2, macros %.2f um2, core %.2f um2" $level $cells \
  $cell_area $tap_area $macro_area $core_area]
puts "hold buffers $level by master: $hold_masters"
report_hold $level $hold_area $cell_area $hold_cells
report_slvt $level $slvt_cells $cells

# UTILIZATION
# The figure is read as report_design_area counts it, with macros, and must agree with the tool's own
# value. The partition utilization binds the lane only. The top's own cells fill what the lanes leave of
# its core, and their share of it is printed beside.
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set tool_utilization [expr {100.0 * [rsz::utilization]}]
report_design_area
set free [expr {100.0 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]
set agrees [expr {abs($utilization - $tool_utilization) < 0.01}]
if {!$agrees} {
  fail [format "utilization %s: %.2f here against %.2f from report_design_area" $level $utilization $tool_utilization]
}
if {$level eq "aesc_lane"} {
  puts [format "%s utilization_pct %s %.2f limit >= %.2f report_design_area %.2f (cells, taps and macros over the core; without the macros %.2f)" \
    [verdict [expr {$agrees && $utilization >= $partition_utilization}]] $level $utilization $partition_utilization \
    $tool_utilization $free]
} else {
  puts [format "%s utilization_pct %s %.2f limit none report_design_area %.2f (cells, taps and lanes over the core; cells and taps over the core less the lanes %.2f)" \
    [verdict $agrees] $level $utilization $tool_utilization $free]
}

# SPINE AND CHANNELS
# Lanes are taken by their placed outlines. The left column is the one whose lanes' centres lie west of the
# core's centre.
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc report_gap {figure scope gap plan between} {
  global channel_limit plan_tolerance
  set reasons {}
  if {$gap < 0} {
    lappend reasons "overlap"
  }
  if {$gap > $channel_limit} {
    lappend reasons "over the limit"
  }
  if {abs($gap - $plan) > $plan_tolerance} {
    lappend reasons "off the plan"
  }
  puts [format "%s %s %s %.3f limit <= %.3f plan %.3f%s (%s)" [verdict [expr {![llength $reasons]}]] $figure $scope \
    $gap $channel_limit $plan [expr {[llength $reasons] ? " [join $reasons {, }]" : ""}] $between]
}

if {$level eq "aesc_top"} {
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set columns [dict create left {} right {}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "aesc_lane"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend columns [expr {[$box xMin] + [$box xMax] < 2 * $middle ? "left" : "right"}] $inst
  }
  set by_height {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}}
  set rows [expr {$plan_lanes / 2}]
  set complete 1
  foreach side {left right} {
    dict set columns $side [lsort -command $by_height [dict get $columns $side]]
    if {[llength [dict get $columns $side]] != $rows} {
      fail "lanes: [llength [dict get $columns $side]] in the $side column, not $rows"
      set complete 0
    }
  }
  if {$complete} {
    for {set row 0} {$row < $rows} {incr row} {
      set west [lindex [dict get $columns left] $row]
      set east [lindex [dict get $columns right] $row]
      set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      report_gap spine_um row$row $gap $plan_spine "[name $west] to [name $east]"
    }
    foreach side {left right} {
      set column [dict get $columns $side]
      for {set row 1} {$row < $rows} {incr row} {
        set low [lindex $column [expr {$row - 1}]]
        set high [lindex $column $row]
        set gap [um [expr {[[$high getBBox] yMin] - [[$low getBBox] yMax]}]]
        report_gap channel_um ${side}_row[expr {$row - 1}]_row$row $gap $plan_channel "[name $low] to [name $high]"
      }
    }

    # The south strip is no channel between partitions, so only the plan binds it.
    set lowest [tcl::mathfunc::min {*}[lmap inst [concat {*}[dict values $columns]] {[$inst getBBox] yMin}]]
    set strip [um [expr {$lowest - [$core yMin]}]]
    puts [format "%s south_strip_um aesc_top %.3f limit = %.3f (the plan, within %.3f)" \
      [verdict [expr {abs($strip - $plan_south_strip) <= $plan_tolerance}]] $strip $plan_south_strip $plan_tolerance]
  }
}

# WHOLE DESIGN
# The top's own cells and those of each lane instance. The lane database must be the master that the top
# places, so its outline is compared with the top's lane.
if {[info exists ::env(LANE_ODB)]} {
  set lane_db [odb::dbDatabase_create]
  odb::read_db $lane_db $::env(LANE_ODB)
  set lane_block [[$lane_db getChip] getBlock]
  set lane_master [[ord::get_db] findMaster aesc_lane]
  set lane_die [$lane_block getDieArea]
  set matched 0
  if {[$lane_block getName] ne "aesc_lane"} {
    fail "$::env(LANE_ODB) holds [$lane_block getName], not aesc_lane"
  } elseif {$lane_master eq "NULL"} {
    fail "the top has no aesc_lane master"
  } elseif {$lane_count != $plan_lanes} {
    fail "the top places $lane_count lanes, not $plan_lanes"
  } elseif {[$lane_master getWidth] == [$lane_die dx] && [$lane_master getHeight] == [$lane_die dy]} {
    set matched 1
  } else {
    fail [format "the top's lane is %.3f x %.3f um, the lane database %.3f x %.3f um" [um [$lane_master getWidth]] \
      [um [$lane_master getHeight]] [um [$lane_die dx]] [um [$lane_die dy]]]
  }
  set lane [measure $lane_block]
  if {[check_measured aesc_lane $lane] && $matched} {
    set total_cells [expr {$cells + $lane_count * [dict get $lane cells]}]
    set total_area [expr {$cell_area + $lane_count * [dict get $lane cell_area]}]
    set total_hold [expr {$hold_area + $lane_count * [dict get $lane hold_area]}]
    set total_hold_cells [expr {$hold_cells + $lane_count * [dict get $lane hold_cells]}]
    set total_slvt [expr {$slvt_cells + $lane_count * [dict get $lane slvt_cells]}]
    puts [format "design: aesc_top and %d x aesc_lane, cells %d, cell area %.2f um2" $lane_count $total_cells $total_area]
    report_hold design $total_hold $total_area $total_hold_cells
    report_slvt design $total_slvt $total_cells
  }
}

finish
