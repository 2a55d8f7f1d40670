# Partition budgets on the final routed database of a top. The top's flow times a lane's outputs through
# the lane's timing view against the full period, so nothing in it holds the top's share of a crossing to the
# budget that the lane was signed off with, and a register can come to lie far from the lane that feeds it
# (clean-4: u_spine/row_return_valid[3], 250 um from row 3's lanes beside the AND gate of all rows' valids,
# took lanes 6 and 7 to 314 ps of their 300 ps cand_valid budget in flat timing).
#
# For each lane output the stage reads, at SS, the top's share as flat timing counts it
#   share = L_late + I + T - U_setup - R
# with L the arrival at the lane's clock pin, R the required time at the lane's output pin, T the period,
# U_setup the lane's setup uncertainty and I the lane's mean early insertion (BUDGET_LANE_INSERTION, in ps;
# the timing view has no sinks). Every crossing over the budget less BUDGET_MARGIN has the wire into its
# register rebuffered: the single-fanout buffers between the last gate of the path and the register's pin go,
# and BUFx6f repeaters stand at even steps of at most BUFFER_STEP um along the way. Only the new cells are
# legalized, and only their nets are routed again.
#
# BUDGET_CLOCK_SWAPS gives instances of the top's clock distribution and the cells they take, in pairs. The
# lower H-tree branch drives lanes 0 to 3 and the roots of the top's trees r0 and r1, BUFx16f cells for a load
# of 1 fF; a smaller root takes the lanes' clock earlier, and threshold swaps of its tree's delay pads put the
# tree back where it was. Threshold swaps of pads and roots also take a top tree later whose sinks lie too far
# before the lanes' mean sink. Resized cells are legalized and their nets routed again; a threshold swap keeps
# every wire.
#
# The stage keeps its result only if every crossing meets its budget, no pin is left over its slew or
# capacitance limit, and setup and hold stay at or above the margins they had.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(AESC_ROOT)/flow/common/extract.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {$::env(BUDGET_MARGIN) / 1000.0}]
set insertion [expr {$::env(BUDGET_LANE_INSERTION) / 1000.0}]
set step [expr {$::env(BUFFER_STEP) * $dbu}]
# Slacks from worst_slack are in the libraries' unit, ps.
set hold_margin $::env(BUDGET_HOLD_MARGIN)

# The lane's output budget and setup uncertainty, from its constraints (ps).
set file [open $::env(AESC_ROOT)/constraints/aesc_lane.sdc]
set text [read $file]
close $file
if {![regexp {\nset_output_delay \{\*\}\$outside -max (-?[0-9.]+) \$outputs} $text -> output_max] ||
    ![regexp {\nset_clock_uncertainty -setup (-?[0-9.]+) } $text -> uncertainty]} {
  error "budget_eco: no output budget or setup uncertainty in constraints/aesc_lane.sdc"
}
set budget [expr {$output_max / 1000.0}]
set uncertainty [expr {$uncertainty / 1000.0}]

# Times in ns, whatever the library's unit.
set to_ns [expr {[sta::unit_scale time] / 1e-9}]
proc ns {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return [expr {$value * $::to_ns}]
}

# The lanes' output pins that carry data, with their lane's clock pin.
proc lane_outputs {} {
  set outputs {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    # The database's name keeps its escaped brackets, which the timer's patterns need.
    set clock [get_pins -quiet "$name/clk"]
    if {$clock eq ""} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm isOutputSignal] && ![string match scan_out* [$mterm getName]] && [$iterm getNet] ne "NULL"} {
        set pin [get_pins -quiet "$name/[$mterm getName]"]
        if {$pin ne ""} {
          lappend outputs [list $pin $clock]
        }
      }
    }
  }
  return $outputs
}

# The top's share of each lane output at SS, and the worst; shares over the limit are returned with their pin.
proc shares {tag limit} {
  global budget uncertainty insertion
  set period [expr {[get_property [get_clocks clk] period] * $::to_ns}]
  set over {}
  set worst -1e9
  set worst_pin ""
  foreach entry [lane_outputs] {
    lassign $entry pin clock
    set l_late [ns $clock arrival_max_rise]
    set required ""
    foreach edge {rise fall} {
      set arrival [ns $pin arrival_max_$edge]
      set slack [ns $pin slack_max_$edge]
      if {$arrival ne "" && $slack ne "" && ($required eq "" || $arrival + $slack < $required)} {
        set required [expr {$arrival + $slack}]
      }
    }
    if {$l_late eq "" || $required eq ""} {
      continue
    }
    set share [expr {$l_late + $insertion + $period - $uncertainty - $required}]
    if {$share > $worst} {
      set worst $share
      set worst_pin [get_full_name $pin]
    }
    if {$share > $limit} {
      lappend over [list $pin $share $l_late $period]
      puts [format "budget %s: %s share %.1f ps of %.1f" $tag [get_full_name $pin] [expr {$share * 1000}] \
        [expr {$budget * 1000}]]
    }
  }
  puts [format "budget %s: worst share %.1f ps of %.1f (%s), %d over %.1f ps; setup %.1f ps, hold %.1f ps" $tag \
    [expr {$worst * 1000}] [expr {$budget * 1000}] $worst_pin [llength $over] [expr {$limit * 1000}] \
    [worst_slack -max] [worst_slack -min]]
  return [list $worst $over]
}

# Pins over their slew or capacitance limit.
proc electrical {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc is_buffer {inst} {
  return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# The wire into a register's data pin, rebuffered from the last gate of its path. Returns the changed nets.
set ::repeaters {}
proc rebuffer {d_pin} {
  global block step
  set inst [sta::sta_to_db_inst [get_cells -of_objects $d_pin]]
  set sink [$inst findITerm [get_property $d_pin lib_pin_name]]
  set net [$sink getNet]
  set changed {}
  # Single-fanout buffers back to the last gate go; their input net takes the register's pin.
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set gate [$driver getInst]
    if {![is_buffer $gate] || [llength [loads $net]] != 1} {
      break
    }
    set upstream [[input_iterm $gate] getNet]
    puts "budget: [$gate getName] ([[$gate getMaster] getName]) removed from the way to [get_full_name $d_pin]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $sink disconnect
    [input_iterm $gate] disconnect
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
    $sink connect $upstream
    set net $upstream
  }
  lappend changed $net
  lassign [iterm_xy $driver] x1 y1
  lassign [iterm_xy $sink] x2 y2
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set count [expr {int(ceil(double($length) / $step))}]
  puts [format "budget: %s from %s, %.1f um, %d repeaters" [get_full_name $d_pin] [[$driver getInst] getName] \
    [expr {$length / double([$block getDbUnitsPerMicron])}] $count]
  # Repeaters from the register back to the gate, each driving the one after it; the first stands beside the gate.
  set load_pin $d_pin
  for {set k $count} {$k >= 1} {incr k -1} {
    set fraction [expr {($k - 1) / double($count)}]
    set x [expr {($x1 + $fraction * ($x2 - $x1)) / double([$block getDbUnitsPerMicron])}]
    set y [expr {($y1 + $fraction * ($y2 - $y1)) / double([$block getDbUnitsPerMicron])}]
    set name budget_repeater_[llength $::repeaters]
    insert_buffer -buffer_cell [lindex [get_lib_cells BUFx6f_ASAP7_75t_SL] 0] -net [get_nets -of_objects $load_pin] \
      -load_pins [list $load_pin] -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set repeater [sta::sta_to_db_inst [get_cells -of_objects \
      [get_pins -of_objects [get_nets -of_objects $load_pin] -filter "direction == output"]]]
    lappend ::repeaters $repeater
    puts [format "budget: %s at (%.2f, %.2f) drives %s" [$repeater getName] $x $y [get_full_name $load_pin]]
    lappend changed [[output_iterm $repeater] getNet]
    set load_pin [get_pins "[$repeater getName]/A"]
  }
  return $changed
}

# The latest lane clock pin at SS; the log gives each lane's pin and each top tree's first buffer, the late
# arrival at SS and the early one at FF.
proc clock_figures {tag} {
  set latest -1e9
  set line "budget $tag clock:"
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set pin [get_pins -quiet "[$inst getName]/clk"]
      if {$pin ne ""} {
        set late [ns $pin arrival_max_rise]
        set latest [expr {max($latest, $late)}]
        append line [format " %s %.1f/%.1f" [get_full_name $pin] [expr {$late * 1000}] [expr {[ns $pin arrival_min_rise] * 1000}]]
      }
    }
  }
  foreach pin [get_pins -quiet clkbuf_0_clk_top*/Y] {
    append line [format " %s %.1f/%.1f" [get_full_name $pin] [expr {[ns $pin arrival_max_rise] * 1000}] \
      [expr {[ns $pin arrival_min_rise] * 1000}]]
  }
  puts $line
  return [list $latest]
}

# STATE
extract_routed budget
set limit [expr {$budget - $margin}]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set slews_before [electrical]
lassign [shares start $limit] worst_before over
set swaps [expr {[info exists ::env(BUDGET_CLOCK_SWAPS)] ? $::env(BUDGET_CLOCK_SWAPS) : ""}]
set pins_before [clock_figures start]
set output $::env(RESULTS_DIR)/5_route_budget.odb
if {[llength $over] == 0 && $swaps eq ""} {
  write_db $output
  puts "budget: nothing to mend"
  exit
}

# REBUFFERED CROSSINGS
# Each register whose path from a lane takes the top's share over the limit, once, worst first.
set endpoints {}
foreach entry [lsort -real -decreasing -index 1 $over] {
  lassign $entry pin share
  set pin_slack [ns $pin slack_max]
  foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
    set excess [expr {$share - ([get_property $path slack] * $to_ns - $pin_slack) - $limit}]
    set end [get_property $path endpoint]
    if {$excess > 0 && [get_full_name $end] ni $endpoints} {
      lappend endpoints [get_full_name $end]
      puts [format "budget: %s through %s, %.1f ps over the limit" [get_full_name $end] [get_full_name $pin] \
        [expr {$excess * 1000}]]
    }
  }
}
remove_fillers
global_route -start_incremental
set changed {}
foreach name $endpoints {
  lappend changed {*}[rebuffer [get_pins $name]]
}
# CLOCK SWAPS
set resized {}
foreach {name master_name} $swaps {
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "budget_eco: no instance $name or no cell $master_name"
  }
  set old [$inst getMaster]
  puts "budget: [$inst getName] [$old getName] to $master_name"
  $inst swapMaster $master
  if {[$old getWidth] != [$master getWidth]} {
    lappend resized $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend changed [$iterm getNet]
      }
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $::repeaters && $inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect

foreach net [lsort -unique $changed] {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$net ne "NULL"} {
    puts "budget: [$net getName] routed again"
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_7_budget_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
extract_routed budget_routed

# VERDICT
lassign [shares end $limit] worst left
set setup [worst_slack -max]
set hold [worst_slack -min]
set slews [electrical]
set new_slews [lmap name $slews {expr {$name in $slews_before ? [continue] : $name}}]
set pins_after [clock_figures end]
foreach name $new_slews {
  puts "budget end: $name over its slew or capacitance limit"
}
if {$worst > $budget || [llength $new_slews] || [lindex $pins_after 0] > [lindex $pins_before 0] + 1e-4 || $setup < min($setup_before, 0.0) || $hold < min($hold_before, $hold_margin)} {
  error [format "budget_eco: worst share %.1f ps of %.1f, %d new slew or capacitance pins, setup %.1f ps, hold %.1f ps, against %.1f and %.1f before" \
    [expr {$worst * 1000}] [expr {$budget * 1000}] [llength $new_slews] $setup $hold $setup_before $hold_before]
}
puts [format "budget end: worst share %.1f ps (was %.1f) of %.1f, %d registers rebuffered with %d repeaters, %d clock cells swapped; latest lane clock pin %.1f ps (was %.1f); setup %.1f ps, hold %.1f ps" \
  [expr {$worst * 1000}] [expr {$worst_before * 1000}] [expr {$budget * 1000}] [llength $endpoints] [llength $::repeaters] \
  [expr {[llength $swaps] / 2}] [expr {[lindex $pins_after 0] * 1000}] [expr {[lindex $pins_before 0] * 1000}] $setup $hold]
write_db $output
