set level $::env(LEVEL)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# ONE CORNER
set tag [dict get {ss SS ff FF} $corner]
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${tag}_nldm_*.lib*]] {
  read_liberty $lib
}
foreach lib [glob $platform/lib/NLDM/fakeregfile_*.lib] {
  read_liberty $lib
}
if {[info exists ::env(EXTRA_LIBS)]} {
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(ODB)

# A leaf register moved onto the net above its leaf buffer must fail the branch net check.
if {[info exists ::env(BAD)] && $::env(BAD) eq "branch_register"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
      continue
    }
    set sink ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set sink $iterm
      }
    }
    if {$sink ne ""} {
      set branch [[$inst findITerm A] getNet]
      $sink disconnect
      $sink connect $branch
      puts "fault: [[$sink getInst] getName] moved onto [$branch getName]"
      break
    }
  }
}

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics $::env(SPEF)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics estimated from placement, clock wires as M5"
}

# CLOCK
# Only the tree below the port is measured, so the clock carries none of the SDC's source latency.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]

# SINKS
# SRAM clock pins are taken from the macros, since STA lists only rclk among register clock pins.
set groups [dict create flops {} srams {} lanes {}]
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![string match fakeregfile_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict lappend groups flops $pin
  }
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict lappend groups srams $pin
    }
  }
}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name == aesc_lane"] {
  dict lappend groups lanes [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
}
dict set groups all [concat [dict get $groups flops] [dict get $groups srams]]

# BAD=late_leaf loads the leaf net of the latest sink with 100 fF of wire, which the budgets must refuse.
if {[info exists ::env(BAD)] && $::env(BAD) eq "late_leaf"} {
  set victim [lindex [dict get $groups all] 0]
  foreach pin [dict get $groups all] {
    if {[get_property $pin arrival_max_rise] > [get_property $victim arrival_max_rise]} {
      set victim $pin
    }
  }
  set_load 100 [get_nets -of_objects $victim]
  puts "fault: 100 fF on the clock net of [get_full_name $victim]"
}

# BUDGETS
# The plan of record, "Clocking": figure, group, derate, limit in ns, budget line. Insertion is budgeted at SS,
# where it is largest. Skew is held at both corners, because at FF it decides hold.
set budgets [dict create \
  aesc_lane {
    {insertion all nominal 0.220 "lane pin to lane sinks" ss}
    {insertion all derated 0.231 "lane pin to lane sinks" ss}
    {skew all nominal 0.030 "skew inside a lane" {ss ff}}
  } \
  aesc_top {
    {insertion lanes nominal 0.280 "clock port to each lane pin" ss}
    {insertion lanes derated 0.294 "clock port to each lane pin" ss}
    {skew lanes nominal 0.010 "spread between the eight lane pins" {ss ff}}
  }]

# ARRIVALS
# Min is the earliest early arrival, max the latest late arrival and mean the mean late arrival, so skew is
# the widest spread that the analysis allows, shared path included.
set to_ns [expr {[sta::unit_scale time] / 1e-9}]
set failures 0
proc arrival {pin property} {
  global failures to_ns
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    puts "FAIL no clock arrival at [get_full_name $pin] ($property $value)"
    incr failures
    return 0.0
  }
  return [expr {$value * $to_ns}]
}

proc measure {derate} {
  global groups corner figures
  foreach group {flops srams lanes all} {
    set pins [dict get $groups $group]
    if {![llength $pins]} {
      continue
    }
    set early {}
    set late {}
    foreach pin $pins {
      lappend early [arrival $pin arrival_min_rise]
      lappend late [arrival $pin arrival_max_rise]
    }
    set minimum [tcl::mathfunc::min {*}$early]
    set maximum [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    puts [format "insertion %s %s %s min %.3f mean %.3f max %.3f sinks %d" $corner $derate $group $minimum $mean \
      $maximum [llength $pins]]
    puts [format "skew %s %s %s %.3f" $corner $derate $group [expr {$maximum - $minimum}]]
    dict set figures insertion $group $derate $maximum
    dict set figures skew $group $derate [expr {$maximum - $minimum}]
  }
}

set figures {}
measure nominal
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
measure derated

# REGISTERS ON BRANCH NETS
# A register that shares its clock net with buffers of the next level arrives a stage early. Buffers that
# the tree builder adds as dummy loads drive nothing and do not count.
set block [ord::get_db_block]
set branch_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      lappend registers [$inst getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr buffers
      }
    }
  }
  if {$buffers > 0 && [llength $registers]} {
    puts "FAIL register on a branch net: [$net getName] drives $buffers clock buffers and [llength $registers]\
      registers, first [lindex $registers 0]"
    incr branch_registers
  }
}
puts "branch nets with registers $branch_registers"
incr failures $branch_registers

# VERDICT
if {![llength [dict get $groups all]]} {
  puts "FAIL no flop or SRAM clock pin on clk"
  incr failures
}
foreach budget [dict get $budgets $level] {
  lassign $budget figure group derate limit name corners
  if {$corner ni $corners} {
    continue
  }
  if {![dict exists $figures $figure $group $derate]} {
    puts "FAIL $figure $corner $derate $group: no sinks ($name)"
    incr failures
    continue
  }
  set value [dict get $figures $figure $group $derate]
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %s %s %s %s %.3f budget %.3f (%s)" $verdict $figure $corner $derate $group $value $limit $name]
}
if {$failures} {
  puts "CLOCK FAIL $level $corner, failures $failures"
  exit 1
}
puts "CLOCK PASS $level $corner"
