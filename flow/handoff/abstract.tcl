set output $::env(OUTPUT)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  global dbu
  return [format "%.3f" [expr {double($value) / $dbu}]]
}

# LANE ABSTRACT
# The lane's abstract that goes with the views must be the one that the top was built on.
set file [open $::env(LANE_LEF)]
set text [read $file]
close $file
set master [[ord::get_db] findMaster aesc_lane]
if {$master eq "NULL" || ![regexp {SIZE ([\d.]+) BY ([\d.]+) ;} $text -> width height]} {
  error "handoff: no lane master in the top, or no SIZE in $::env(LANE_LEF)"
}
set pins [llength [regexp -all -inline -line {^  PIN } $text]]
set built [list [um [$master getWidth]] [um [$master getHeight]] [llength [$master getMTerms]]]
set given [list [format "%.3f" $width] [format "%.3f" $height] $pins]
if {$built ne $given} {
  error "handoff: the top was built on a lane of $built (width, height, pins), $::env(LANE_LEF) has $given"
}
puts "handoff aesc_top abstract lane matches $::env(LANE_LEF): $given"

# SUPPLY PINS
# The database has the supply pins on M9 only. The M8 straps join them, since the chip's mesh connects
# on both layers.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    error "handoff: the top has no $name pin"
  }
  set bpin [lindex [$bterm getBPins] 0]
  set straps 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr straps
    }
  }
  if {!$straps} {
    error "handoff: $name has no M8 straps"
  }
  puts "handoff aesc_top abstract $name M8 straps $straps"
}

write_abstract_lef -bloat_occupied_layers $output.part

# OBSTRUCTIONS
# The bloated blockages stop short of the die edge, so every layer takes the whole outline instead. On M8
# and M9 the blockage is the outline less the supply pins, as slabs between the pins' edges.

proc free_slabs {layer} {
  global block die
  set rects {}
  foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {![llength $rects]} {
    error "handoff: no supply pin on $layer"
  }
  set edges [list [$die xMin] [$die xMax]]
  foreach rect $rects {
    lappend edges [lindex $rect 0] [lindex $rect 2]
  }
  set edges [lsort -integer -unique $edges]
  set lines {}
  foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    set covered {}
    foreach rect $rects {
      lassign $rect left bottom right top
      if {$left <= $x1 && $right >= $x2} {
        lappend covered [list $bottom $top]
      }
    }
    set y [$die yMin]
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span bottom top
      if {$bottom > $y} {
        lappend lines "     RECT  [um $x1] [um $y] [um $x2] [um $bottom] ;"
      }
      set y [expr {max($y, $top)}]
    }
    if {$y < [$die yMax]} {
      lappend lines "     RECT  [um $x1] [um $y] [um $x2] [um [$die yMax]] ;"
    }
  }
  return [join $lines \n]
}

set file [open $output.part]
set text [read $file]
close $file
set start [string first "  OBS" $text]
if {$start < 0} {
  error "handoff: the abstract has no OBS section"
}
set layers [regexp -all -inline -line {^\s*LAYER (\S+) ;} [string range $text $start end]]
set obs "  OBS\n"
set outline "     RECT  [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;"
foreach {line layer} $layers {
  append obs "    LAYER $layer ;\n"
  if {$layer in {M8 M9}} {
    append obs "[free_slabs $layer]\n"
  } else {
    append obs "$outline\n"
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $layers} {
    error "handoff: the abstract blocks nothing on $layer"
  }
}
append obs "  END\nEND aesc_top\n\nEND LIBRARY\n"
set file [open $output.part w]
puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obs"
close $file
file rename -force $output.part $output
