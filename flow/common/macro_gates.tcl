# MACRO CLOCK GATES
# Each gate taken off the clock before the tree goes on the nearest net MACRO_GATE_LEVEL buffer stages above
# the leaf buffers' outputs, so that the gate's own delay stands in for those stages and the macro is
# clocked with the flops.
set block [ord::get_db_block]
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}
set level_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach inst [clock_loads $net] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend level_nets $net
      break
    }
  }
}
for {set level 2} {$level <= $::env(MACRO_GATE_LEVEL)} {incr level} {
  set below $level_nets
  set level_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach inst [clock_loads $net] {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] in $below} {
        lappend level_nets $net
        break
      }
    }
  }
}
set feeds {}
foreach net $level_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend feeds [list $net {*}[[$iterm getInst] getLocation]]
    }
  }
}
if {[llength $feeds] == 0} {
  error "macro_gates: no clock net $::env(MACRO_GATE_LEVEL) stages above the leaves"
}
# An ICGx1 drives the macro's clock pin (about 25 fF with its wire) with a 380 ps slew at SS, so the
# macro gates take the x4 cell in SLVT.
set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach gate $::macro_gates {
  lassign $gate name old_net
  set inst [$block findInst $name]
  $inst swapMaster $strong
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach feed $feeds {
    lassign $feed net fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  puts "macro_gates: $name on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}
