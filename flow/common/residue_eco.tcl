# Slew residue on the final routed database: the few pins that the ECO's last full route leaves over their
# limit. Each driver takes its SLVT flavour first, which keeps every wire; one still too weak takes a
# buffer of at least twice its strength, is legalized with every other cell locked, and only its nets are
# routed again. A data pin left over after that gets a repeater halfway along its wire. A full route would move every other net and leave a new set of slews (clean-1, route-11).
# Clock pins are held to 60 ps at the typical corner, as sign-off holds them, less RESIDUE_CLOCK_MARGIN.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(AESC_ROOT)/flow/common/extract.tcl

set block [ord::get_db_block]
set clock_limit [expr {60.0 - $::env(RESIDUE_CLOCK_MARGIN)}]
set hold_margin $::env(RESIDUE_HOLD_MARGIN)

# Pins over their limit: data pins at the slow and fast corners against Liberty's limit, and register clock
# pins at typical. Clock slews are read in a session with the typical corner alone, as sign-off reads them:
# with several corners loaded, the clock path's limit in the SDC did not report them.
proc clock_violators {tag clock_limit} {
  set copy $::env(RESULTS_DIR)/${tag}_clock.odb
  set script $::env(RESULTS_DIR)/${tag}_clock.tcl
  write_db $copy
  set file [open $script w]
  puts $file "foreach lib {$::env(TYPICAL_LIB_FILES)} { read_liberty \$lib }"
  puts $file "read_db $copy"
  puts $file "read_spef $::residue_spef"
  puts $file "set ::clock_tree_built 1"
  puts $file "read_sdc $::env(AESC_SDC)"
  puts $file "set_propagated_clock \[all_clocks\]"
  puts $file "foreach pin \[all_registers -clock_pins\] {"
  puts $file "  if {\[get_property \$pin slew_max\] > $clock_limit} { puts \"clock slew \[get_full_name \$pin\]\" }"
  puts $file "}"
  close $file
  set text [exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads 1 $script 2>@ stderr]
  file delete $copy
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^clock slew (\S+)$} $line -> name]} {
      lappend pins [list clock $name]
    }
  }
  return $pins
}

proc violators {tag clock_limit} {
  set pins [clock_violators $tag $clock_limit]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins [list data $name]
    }
  }
  return [lsort -unique $pins]
}

proc report_residue {tag clock_limit} {
  set pins [violators $tag $clock_limit]
  puts [format "residue %s: setup %.1f ps at SS, hold %.1f ps at FF, %d pins over their limit" $tag \
    [worst_slack -max] [worst_slack -min] [llength $pins]]
  foreach entry $pins {
    puts "residue $tag: [lindex $entry 0] [lindex $entry 1]"
  }
  return $pins
}

proc driver_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set net [get_nets -quiet -of_objects [get_ports $name]]
  } elseif {[get_property $pin direction] eq "output"} {
    return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    return NULL
  }
  return [sta::sta_to_db_inst [lindex [get_cells -of_objects $driver] 0]]
}

proc slvt_master {master} {
  set name [regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL}]
  return [[ord::get_db] findMaster $name]
}

# A buffer or inverter of at least twice the strength, in SLVT.
proc stronger_buffer {master} {
  if {![regexp {^(BUF|INV)x(\d+)(p\d+)?f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind strength fraction]} {
    return NULL
  }
  foreach size {2 3 4 5 6 8 10 12 16 24} {
    foreach suffix {"" f} {
      if {$size >= 2 * $strength} {
        set candidate [[ord::get_db] findMaster ${kind}x${size}${suffix}_ASAP7_75t_SL]
        if {$candidate ne "NULL"} {
          return $candidate
        }
      }
    }
  }
  return NULL
}

# A register clock pin 20 um or more from its leaf's driver, where another leaf of the same clock has its driver
# at most half as far, moves to that leaf. Its wire, not the driver, sets its slew: the ECO's full route left a
# spine register 60 um from the other 18 sinks of its leaf, 66.3 ps at typical (signoff-top-9). Every tree of
# the top is aligned to the lanes' mean sink, so a leaf of a neighbouring tree serves as well as its own.
proc nearer_leaf {iterm clocks} {
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set distance [driver_distance $net $x $y]
  if {$distance < 20000} {
    return NULL
  }
  set best NULL
  set best_distance [expr {$distance / 2}]
  foreach other [[ord::get_db_block] getNets] {
    if {$other eq $net || ![string match "*__leaf_*" [$other getName]]} {
      continue
    }
    set other_distance [driver_distance $other $x $y]
    if {$other_distance >= $best_distance} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet [$other getName]] -filter "direction == input"]
    if {$loads eq "" || [lsort [get_full_name [get_property [lindex $loads 0] clocks]]] ne $clocks} {
      continue
    }
    set best $other
    set best_distance $other_distance
  }
  return $best
}

# The middle of a leaf's register sinks other than the one named, if that one lies 20 um or more from it.
proc sink_middle {net register} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $register} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$register getLocation] register_x register_y
  if {abs($register_x - $x) + abs($register_y - $y) < 20000} {
    return {}
  }
  return [list $x $y]
}

proc driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
  }
  return 1e18
}

# STATE
extract_routed residue
set ::residue_spef $::env(RESULTS_DIR)/residue_extract.spef
set before [report_residue start $clock_limit]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set output $::env(RESULTS_DIR)/5_route_residue.odb
if {[llength $before] == 0} {
  write_db $output
  puts "residue: nothing to mend"
  exit
}

# THRESHOLD SWAPS
set drivers {}
foreach entry $before {
  set inst [driver_of [lindex $entry 1]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    puts "residue: [lindex $entry 1] has no cell to drive it harder"
    continue
  }
  if {$inst ni $drivers} {
    lappend drivers $inst
  }
}
foreach inst $drivers {
  set faster [slvt_master [$inst getMaster]]
  if {$faster ne "NULL" && $faster ne [$inst getMaster]} {
    puts "residue: [$inst getName] [[$inst getMaster] getName] to [$faster getName]"
    $inst swapMaster $faster
  }
}
set left [report_residue swapped $clock_limit]

# MOVED CLOCK PINS AND RESIZED DRIVERS
# The global router tracks the changes from here, so that only the changed nets get new guides.
set resized {}
set moved_nets {}
if {[llength $left] > 0} {
  remove_fillers
  global_route -start_incremental
  foreach entry $left {
    lassign $entry kind name
    if {$kind eq "clock"} {
      set pin [get_pins $name]
      set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
      set leaf [nearer_leaf $iterm [lsort [get_full_name [get_property $pin clocks]]]]
      if {$leaf ne "NULL"} {
        set old_leaf [$iterm getNet]
        puts "residue: $name from [$old_leaf getName] to [$leaf getName]"
        $iterm disconnect
        $iterm connect $leaf
        lappend moved_nets $old_leaf $leaf
        continue
      }
      # With no other leaf near it, the register goes to the middle of its own leaf's sinks, and every net
      # of it is routed again.
      set register [$iterm getInst]
      lassign [sink_middle [$iterm getNet] $register] x y
      if {$x ne ""} {
        puts [format "residue: %s moved to (%.2f, %.2f) among its leaf's sinks" [$register getName] \
          [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        $register setLocation $x $y
        lappend resized $register
        continue
      }
    }
    set inst [driver_of [lindex $entry 1]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || $inst in $resized} {
      continue
    }
    set target [stronger_buffer [$inst getMaster]]
    if {$target eq "NULL"} {
      puts "residue: [$inst getName] ([[$inst getMaster] getName]) has no stronger buffer"
      continue
    }
    puts "residue: [$inst getName] [[$inst getMaster] getName] to [$target getName]"
    $inst swapMaster $target
    lappend resized $inst
  }
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # Names with escaped brackets do not match in the timer, and those cells keep no padding.
  foreach inst $resized {
    set cell [get_cells -quiet [$inst getName]]
    if {$cell ne ""} {
      set_placement_padding -instances $cell -left 1 -right 1
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  set nets $moved_nets
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      lappend nets [$iterm getNet]
    }
  }
  foreach net [lsort -unique $nets] {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      puts "residue: [$net getName] routed again"
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_residue_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_routed residue_routed
  set ::residue_spef $::env(RESULTS_DIR)/residue_routed_extract.spef
  set left [report_residue end $clock_limit]
}

# REPEATERS
# A data pin still over its limit once its driver is resized lies at the far end of a long wire, which sets its
# slew: it takes a BUFx4f repeater halfway between its driver and itself, driving that pin alone, and only the
# two nets are routed again (build trees-1: place5989/A, 120 um up the spine from an INVx8, 0.324 ns).
set repeaters {}
set far_pins {}
foreach entry $left {
  lassign $entry kind name
  set pin [get_pins -quiet $name]
  if {$kind eq "data" && $pin ne "" && [get_property $pin direction] eq "input"} {
    lappend far_pins $pin
  }
}
if {[llength $far_pins]} {
  set dbu [$block getDbUnitsPerMicron]
  remove_fillers
  global_route -start_incremental
  set changed_nets {}
  foreach pin $far_pins {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "residue: [get_full_name $pin] has no single driver to repeat"
      continue
    }
    set ends {}
    foreach end [list $driver $pin] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
      lassign [[$inst findITerm [get_property $end lib_pin_name]] getAvgXY] found x y
      lappend ends $x $y
    }
    lassign $ends x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2.0 / $dbu}]
    set y [expr {($y1 + $y2) / 2.0 / $dbu}]
    set name residue_repeater_[llength $repeaters]
    lappend changed_nets [sta::sta_to_db_net $net]
    # Each corner's library has its own copy of the cell.
    insert_buffer -buffer_cell [lindex [get_lib_cells BUFx4f_ASAP7_75t_SL] 0] -net $net -load_pins [list $pin] \
      -location [list $x $y] -buffer_name $name
    # The tool numbers the name it is given, so the repeater is found as the pin's new driver.
    set repeater [sta::sta_to_db_inst [get_cells -of_objects \
      [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
    lappend repeaters $repeater
    puts [format "residue: %s repeated by %s at (%.2f, %.2f)" [get_full_name $pin] [$repeater getName] $x $y]
    foreach iterm [$repeater getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend changed_nets [$iterm getNet]
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $repeaters && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach net [lsort -unique $changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "residue: [$net getName] routed again"
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_residue_repeat_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_routed residue_repeated
  set ::residue_spef $::env(RESULTS_DIR)/residue_repeated_extract.spef
  set left [report_residue repeated $clock_limit]
}

# VERDICT
# The stage keeps its changes only if they leave fewer pins over and keep setup and hold at least where they
# were or at the margin.
set setup [worst_slack -max]
set hold [worst_slack -min]
if {[llength $left] >= [llength $before] || $setup < min($setup_before, 0.0) || $hold < min($hold_before, $hold_margin)} {
  error [format "residue_eco: %d pins over, setup %.1f ps, hold %.1f ps, against %d, %.1f and %.1f before" \
    [llength $left] $setup $hold [llength $before] $setup_before $hold_before]
}
puts [format "residue end: %d of %d pins mended, %d cells swapped, %d resized or moved, %d clock pins moved, %d repeaters; setup %.1f ps, hold %.1f ps" \
  [expr {[llength $before] - [llength $left]}] [llength $before] [llength $drivers] [llength $resized] \
  [expr {[llength $moved_nets] / 2}] [llength $repeaters] $setup $hold]
write_db $output
