# ECO on the routed database. The routed level is extracted and timed at both corners with its built
# tree; a level's clock trees may be aligned again; repair then mends slew, capacitance, setup and hold misses; only new and resized cells are
# legalized, and only the nets whose pins changed are routed again. The result replaces 5_route.odb
# for the final stage. ECO_ROUNDS rounds at most, stopping when nothing is left to repair.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(AESC_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 0}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
# Longest net that repair_design leaves without a repeater, in um (0: repair_design's own choice).
set max_wire [expr {[info exists ::env(ECO_MAX_WIRE_LENGTH)] ? $::env(ECO_MAX_WIRE_LENGTH) : 0}]
set ::hold_trim [expr {[info exists ::env(ECO_HOLD_TRIM)] && $::env(ECO_HOLD_TRIM) eq "1"}]
set ::incremental [expr {![info exists ::env(ECO_INCREMENTAL_GRT)] || $::env(ECO_INCREMENTAL_GRT) eq "1"}]
# With ECO_REROUTE_ALL every signal net loses its wires after the repairs and the level is routed again from
# a fresh global route, as in the route stage, so that no route rebuilt from the routed guides and no old
# wire next to a new one is left to the detailed router (runs eco-12, drt-check-1).
set ::reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) eq "1"}]
# With ECO_SDC_AFTER_EXTRACTION the constraints are read again after each extraction and after the clock
# alignment, so that the port budgets count from the mean register arrival on the routed tree, as sign-off
# counts them. Read only before, they count from an estimate: on the top that put the llr_data paths 12 ps
# better and the scan_out paths 12 ps worse than sign-off (clean-1).
set ::sdc_after_extraction [expr {[info exists ::env(ECO_SDC_AFTER_EXTRACTION)] && $::env(ECO_SDC_AFTER_EXTRACTION) eq "1"}]
# With ECO_KEEP_BETTER the slew residue's route stays only if it leaves fewer slews and no new setup or hold
# miss; otherwise the stage ends on the rounds' result with the residue's threshold swaps. In clean-1 both
# residue routes of the top's full-route ECO left more slews than they mended (4 to 8, 5 to 7).
set ::keep_better [expr {[info exists ::env(ECO_KEEP_BETTER)] && $::env(ECO_KEEP_BETTER) eq "1"}]
if {$::reroute_all && $::incremental} {
  error "eco: ECO_REROUTE_ALL needs ECO_INCREMENTAL_GRT 0"
}

# Extraction read for both corners, as sign-off reads its own. extract_parasitics drops the router's patches
# from the database that it runs on, so it runs in a session of its own on a copy.
proc extract {tag} {
  set copy $::env(RESULTS_DIR)/eco_$tag.odb
  set spef $::env(RESULTS_DIR)/eco_$tag.spef
  set script $::env(RESULTS_DIR)/eco_extract.tcl
  write_db $copy
  set file [open $script w]
  puts $file "read_db $copy"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  file delete $copy
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::eco_spef $spef
  read_constraints
}

proc read_constraints {} {
  if {$::sdc_after_extraction} {
    read_sdc $::env(AESC_SDC)
    set_propagated_clock [all_clocks]
  }
}

proc report_state {tag} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set slews [regexp -all -line {\(VIOLATED\)} $text]
  puts [format "eco %s: setup %.1f ps at SS, hold %.1f ps at FF, %d slew and capacitance violators" \
    $tag $setup $hold $slews]
  return [list $setup $hold $slews]
}

# Cells as they stand, so that the round can tell new, resized and untouched ones apart.
proc snapshot {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $state
}

# The incremental route stops on DRT-1231 (a pin without access point) when it rips up a net whose pin had
# its access dropped. Routed again in the same session after such a stop, it broke a net's connectivity
# (DRT-0206), so the session names the pin's net and stops, and the stage runs again in a new session with
# that net in ECO_REROUTE_NETS.
proc route_changed {block tag} {
  set log $::env(RESULTS_DIR)/eco_route.log
  set markers $::env(REPORTS_DIR)/eco_[string map {" " _} $tag]_drc.rpt
  set arguments [list -output_drc $markers -verbose 1]
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  if {![catch {tee -file $log [list detailed_route {*}$arguments]} message]} {
    check_antennas -report_file $::env(REPORTS_DIR)/eco_[string map {" " _} $tag]_antennas.log
    return
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {$message ne "DRT-1231" || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
    error "eco $tag: detailed route stopped: $message"
  }
  set split [string last / $pin]
  set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
  }
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$split + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco $tag: detailed route stopped on $pin, which has no net"
  }
  puts "eco reroute net [[$iterm getNet] getName] (DRT-1231 at $pin)"
  error "eco $tag: detailed route stopped on DRT-1231"
}

# A clock net whose pins are all on buffers, inverters or the lanes: no register's clock pin hangs on it.
proc inner_clock_net {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(BUF|INV)} [$master getName]]} {
      return 0
    }
  }
  return 1
}

# Only new and resized cells move, with one site clear on each side so that they do not crowd the pins of the
# cells around them. Nets on changed cells lose their wires and are routed again.
proc legalize_and_route {block before tag} {
  set held {}
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      lappend moving $name
    }
  }
  # Names with escaped brackets do not pass the timer's pattern match; those cells (resized ones only)
  # keep no padding.
  set padded {}
  foreach name $moving {
    set cell [get_cells -quiet $name]
    if {$cell ne ""} {
      lappend padded {*}$cell
    }
  }
  puts "eco $tag: [llength $padded] of [llength $moving] moving cells padded by a site on each side"
  if {[llength $padded] > 0} {
    set_placement_padding -instances $padded -left 1 -right 1
  }
  detailed_placement
  if {[llength $padded] > 0} {
    set_placement_padding -instances $padded -left 0 -right 0
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # TOUCHED NETS
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        continue
      }
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # Nets whose loads went with a removed buffer
  dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr changed
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # Nets named in ECO_REROUTE_NETS, each from a stop on DRT-1231, lose their wires too.
  if {[info exists ::env(ECO_REROUTE_NETS)]} {
    foreach name $::env(ECO_REROUTE_NETS) {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts "eco $tag: ECO_REROUTE_NETS names $name, which is not in the design"
        continue
      }
      dict set touched $name $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  # The clock nets above the leaves (the trunk, the H-tree, the row taps and the trees' inner levels) keep
  # their wires unless a pin of theirs changed: the alignment was timed on them, and routed again they moved
  # the lanes' clock pins 15 to 22 ps and the south strip's registers 12 ps (run eco-13, second session).
  if {$::reroute_all} {
    set kept 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" && [inner_clock_net $net]} {
        incr kept
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set touched [$net getName] $net
    }
    puts "eco $tag: $kept clock nets above the leaves keep their wires"
  }
  puts "eco $tag: $changed cells new, resized, moved or removed; [dict size $touched] nets rerouted"

  # GLOBAL ROUTE
  # Without ECO_INCREMENTAL_GRT the global router takes only the nets left without wires, after pin access as
  # in the global route stage, on that stage's settings.
  if {$::incremental} {
    global_route -end_incremental
  } else {
    pin_access
    source $::env(FASTROUTE_TCL)
    if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
      foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
      }
    }
    global_route {*}[expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : "-congestion_iterations 30"}]
  }
  route_changed $block $tag
  if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
}

# HOLD BUFFER TRIM
# A hold buffer on a path short of setup at the slow corner goes where the path's hold slack at the fast
# corner, less the buffer's own delay there, keeps the margin: the one with the most delay first, until the
# path meets the setup margin. The hold buffers on the top's LLR input paths were placed against clock
# arrivals that the alignment and the routes moved since, and left setup -19.7 ps at SS with hold slack
# near 40 ps at FF on the same paths (runs signoff-top-5, eco-13).
proc trim_hold_buffers {setup_margin hold_margin} {
  # Min arrivals are found before any path is read: a search started while a path's points are held frees
  # them (the session stopped on signal 11 there, eco-14's first session).
  worst_slack -min
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set removed 0
  foreach endpoint $endpoints {
    for {set step 0} {$step < 8} {incr step} {
      set path [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint] -group_path_count 1] 0]
      if {$path eq ""} {
        break
      }
      set slack [get_property $path slack]
      if {$slack >= $setup_margin} {
        break
      }
      set names {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          set name [get_full_name [get_cells -of_objects $pin]]
          if {[regexp {(^|/)hold[0-9]+$} $name]} {
            lappend names $name
          }
        }
      }
      set best ""
      set best_delay 0
      foreach name $names {
        set pin [get_pins $name/Y]
        set delay [expr {[get_property $pin arrival_min_fall] - [get_property [get_pins $name/A] arrival_min_fall]}]
        if {[get_property $pin slack_min] - $delay >= $hold_margin && $delay > $best_delay} {
          set best $name
          set best_delay $delay
        }
      }
      if {$best eq ""} {
        break
      }
      puts [format "eco: %s removed from the path to %s (setup %.1f ps)" $best $endpoint $slack]
      remove_buffers [get_cells $best]
      incr removed
    }
  }
  return $removed
}

proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    # A pin that cannot be traced to a driving cell is named and left for sign-off to report (run eco-13
    # stopped here once on an error that its log did not trace).
    if {[catch {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] eq "input"} {
        set net [get_nets -quiet -of_objects [expr {$pin eq "" ? [get_ports $name] : $pin}]]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      } else {
        set driver $pin
      }
      if {$driver ne ""} {
        set inst [sta::sta_to_db_inst [lindex [get_cells -of_objects $driver] 0]]
        dict set drivers [$inst getName] [list $inst $name]
      } else {
        puts "eco: the slew at $name has no driving cell"
      }
    } message]} {
      puts "eco: the slew at $name was not traced: $message\n$::errorInfo"
    }
  }
  return [dict values $drivers]
}

proc stronger_master {master} {
  if {![regexp {^(.+)x(\d+)(p\d+)?(f?)_ASAP7_75t_(R|L|SL)$} $master -> base strength fraction]} {
    return ""
  }
  set current [expr {$strength + ($fraction eq "" ? 0 : 0.5)}]
  set best ""
  set best_strength 0
  foreach candidate [[ord::get_db] getLibs] {
    foreach lib_master [$candidate getMasters] {
      set name [$lib_master getName]
      if {![regexp "^[string map {. \\.} $base]x(\\d+)f?_ASAP7_75t_SL\$" $name -> value]} {
        continue
      }
      if {$value >= 2 * $current && ($best eq "" || $value < $best_strength)} {
        set best $lib_master
        set best_strength $value
      }
    }
  }
  return $best
}

# The slew drivers' SLVT flavour keeps the footprint and every wire.
proc swap_slew_drivers {} {
  set swapped 0
  foreach entry [slew_drivers] {
    lassign $entry inst name
    if {[catch {
      set master [[$inst getMaster] getName]
      set faster [regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]
      set target [[ord::get_db] findMaster $faster]
      if {$faster ne $master && $target ne "NULL"} {
        puts "eco: [$inst getName] $master to $faster for the slew at $name"
        $inst swapMaster $target
        incr swapped
      }
    } message]} {
      puts "eco: the driver of the slew at $name was not swapped: $message\n$::errorInfo"
    }
  }
  return $swapped
}

# A driver still too weak for its wire takes a master of at least twice its strength; it is legalized and its
# nets routed again with the round's.
proc resize_slew_drivers {} {
  set resized 0
  foreach entry [slew_drivers] {
    lassign $entry inst name
    if {[catch {
      set master [[$inst getMaster] getName]
      set target [stronger_master $master]
      if {$target ne ""} {
        puts "eco: [$inst getName] $master to [$target getName] for the slew at $name"
        $inst swapMaster $target
        incr resized
      }
    } message]} {
      puts "eco: the driver of the slew at $name was not resized: $message\n$::errorInfo"
    }
  }
  return $resized
}

for {set round 1} {$round <= $rounds} {incr round} {
  extract round$round
  lassign [report_state "round $round start"] setup hold slews
  # ECO_CLOCK_ALIGN_TCL names a level's clock alignment, run in the first round ahead of the repairs.
  set align [expr {$round == 1 && [info exists ::env(ECO_CLOCK_ALIGN_TCL)] && $::env(ECO_CLOCK_ALIGN_TCL) ne ""}]
  if {!$align && $setup >= 0 && $hold >= 0 && $slews == 0} {
    puts "eco round $round: nothing to repair"
    break
  }

  remove_fillers
  set before [snapshot $block]
  if {$::incremental} {
    global_route -start_incremental
  }
  if {$align} {
    source $::env(ECO_CLOCK_ALIGN_TCL)
    puts "eco round $round: [align_top_trees {}] pads added to the clock trees"
    read_constraints
  }

  # Without estimated wires repair_design falls back to wire load models and leaves the slews of long wires
  # (run eco-8), so it buffers on the global route's estimate. The top's global routes rebuilt from its routed
  # guides miss the pins of some nets, and any repair that touches one stops (RSZ-0074, GRT-0703, run eco-12),
  # so without ECO_INCREMENTAL_GRT the global route is not tracked and the estimate is placement's. Timing
  # repair reads the extraction.
  # With ECO_REROUTE_ALL the extraction is read first: repair_design then finds the slews of the routed
  # wires (33 at a 10% margin on route-9, against 13 on placement's estimate) and buffers them on placement's
  # estimate (run eco-13).
  estimate_parasitics [expr {$::incremental ? "-global_routing" : "-placement"}]
  if {$::reroute_all} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::eco_spef
    }
  }
  set design_args {}
  if {$max_wire > 0} {
    lappend design_args -max_wire_length $max_wire
  }
  repair_design -slew_margin $slew_margin -cap_margin 10 {*}$design_args
  if {!$::reroute_all} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::eco_spef
    }
  }
  # With the full route after the repair, slews left after repair_design are mended on their drivers, and
  # timing repair keeps every buffer: it removed 88 on route-9, whose merged nets have no extracted wire, and
  # the route that followed read setup 24 ps worse than the repair had left it (run eco-13).
  set timing_args {}
  if {$::reroute_all} {
    puts "eco round $round: [swap_slew_drivers] slew drivers to SLVT, [resize_slew_drivers] resized"
    lappend timing_args -skip_buffer_removal
  }
  if {$::hold_trim} {
    puts "eco round $round: [trim_hold_buffers $setup_margin [expr {$hold_margin + 5}]] hold buffers removed from paths short of setup"
  }
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}$timing_args
  repair_timing -hold -hold_margin $hold_margin

  legalize_and_route $block $before "round $round"
}

extract final
lassign [report_state "end"] setup hold slews
# The routed rounds' database, kept before the residue.
write_db $::env(RESULTS_DIR)/5_route_eco_rounds.odb

# SLEW RESIDUE
# A slew that the routed rounds leave is mended first by the driver's SLVT flavour, which keeps the footprint
# and every wire. A driver that is still too weak for its wire is replaced by one of at least twice its
# strength, which is legalized and routed as in a round.
if {$slews > 0} {
  set swapped [swap_slew_drivers]
  if {$swapped > 0} {
    lassign [report_state "end, $swapped drivers swapped"] setup hold slews
  }
}
set kept_state [list $setup $hold $slews]
if {$::keep_better} {
  write_db $::env(RESULTS_DIR)/5_route_eco_swapped.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route_eco_swapped.sdc
}
set residue_routed 0

if {$slews > 0} {
  remove_fillers
  set before [snapshot $block]
  if {$::incremental} {
    global_route -start_incremental
  }
  set resized [resize_slew_drivers]
  if {$resized > 0} {
    legalize_and_route $block $before "resize"
    extract resize
    set residue_state [report_state "end, $resized drivers resized"]
    set residue_routed 1
  } else {
    if {$::incremental} {
      global_route -end_incremental
    }
    if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
      filler_placement $::env(FILL_CELLS)
    }
  }
}

write_db $::env(RESULTS_DIR)/5_route_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route_eco.sdc
if {$::keep_better && $residue_routed} {
  lassign $kept_state setup hold slews
  lassign $residue_state residue_setup residue_hold residue_slews
  if {$residue_slews >= $slews || ($residue_setup < 0 && $residue_setup < $setup) ||
      ($residue_hold < 0 && $residue_hold < $hold)} {
    puts [format "eco: the residue's route left %d slews, setup %.1f ps, hold %.1f ps, against %d, %.1f and %.1f before it: the stage ends on the rounds' result" \
      $residue_slews $residue_setup $residue_hold $slews $setup $hold]
    file copy -force $::env(RESULTS_DIR)/5_route_eco_swapped.odb $::env(RESULTS_DIR)/5_route_eco.odb
    file copy -force $::env(RESULTS_DIR)/5_route_eco_swapped.sdc $::env(RESULTS_DIR)/5_route_eco.sdc
  } else {
    puts "eco: the residue's route is kept"
  }
}
