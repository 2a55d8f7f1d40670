# LANE BRANCH ALIGNMENT
# The tree builder's branches come out unequal: on build clean-1 the mean sink arrival of the 50 loads two
# stages above the leaf buffers' outputs (buffers that drive leaf buffers, and the macros' clock gates) ran
# from 142 to 174 ps at SS on the estimate. A branch whose mean lies more than the tolerance before the
# latest branch's gets pads at its input, one a pass, until it is within the tolerance. Times are in ps.

set ::branch_pad_master BUFx12f_ASAP7_75t_SL
set ::branch_tolerance $::env(LANE_BRANCH_TOLERANCE)

proc branch_outputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The branch above a clock sink, found up through the tree's buffers and gates; "" for a sink on no branch.
proc branch_above {iterm branches} {
  for {set level 0} {$level < 40} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[dict exists $branches [$driver getName]]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc branch_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc align_lane_branches {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::branch_pad_master]
  if {$master eq "NULL"} {
    error "clock_branches: no master $::branch_pad_master"
  }
  # Level 1: the nets whose loads are leaf buffers; level 2: the nets that drive a level-1 net's buffer.
  set leaf_inputs {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clkbuf_leaf_* [[$iterm getInst] getName]]} {
        lappend leaf_inputs $net
        break
      }
    }
  }
  set branches {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set above 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      lappend loads $load
      foreach output [branch_outputs $load] {
        if {[$output getNet] in $leaf_inputs} {
          set above 1
        }
      }
    }
    if {$above} {
      foreach load $loads {
        if {[llength [branch_outputs $load]] > 0 && ![[$load getMaster] isBlock]} {
          lappend branches $load
        }
      }
    }
  }
  if {[llength $branches] < 2} {
    error "clock_branches: [llength $branches] branches found two stages above the leaves"
  }
  set names [dict create]
  foreach branch $branches {
    dict set names [$branch getName] 1
  }
  set sinks [dict create]
  set clock_pins [all_registers -clock clk -edge_triggered -clock_pins]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  foreach pin $clock_pins {
    set branch [branch_above [sta::sta_to_db_pin $pin] $names]
    if {$branch ne ""} {
      dict lappend sinks $branch $pin
    }
  }
  set means [dict create]
  foreach branch $branches {
    if {![dict exists $sinks [$branch getName]]} {
      error "clock_branches: [$branch getName] has no clock sinks"
    }
    dict set means [$branch getName] [branch_mean [dict get $sinks [$branch getName]]]
  }
  puts [format "clock_branches: %d branches, mean sink arrivals %.1f to %.1f ps" [llength $branches] \
    [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]

  # A buffer's pad is a copy of the buffer, so that its parent net keeps its load and the branch's siblings
  # keep their arrival; with a smaller pad the parent ran faster and moved the siblings earlier, and the
  # target moved with them from pass to pass. The target is the latest branch's mean before any pad. Each
  # pass times every branch again, and a branch that its pad took past the target by more than the
  # tolerance loses its newest pad and keeps the count it then has, so that a branch whose pad is longer than
  # twice the tolerance does not swing between the two.
  set pads [dict create]
  set inputs [dict create]
  foreach branch $branches {
    dict set pads [$branch getName] {}
    set input [$branch findITerm A]
    if {$input eq "NULL"} {
      set input [$branch findITerm CLK]
    }
    dict set inputs [$branch getName] $input
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  set removed 0
  set settled [dict create]
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach branch $branches {
      set name [$branch getName]
      dict set means $name [branch_mean [dict get $sinks $name]]
    }
    set changes 0
    foreach branch $branches {
      set name [$branch getName]
      set gap [expr {$target - [dict get $means $name]}]
      set input [dict get $inputs $name]
      set parent [$input getNet]
      if {[dict exists $settled $name]} {
        continue
      }
      if {$gap >= $::branch_tolerance} {
        # The pad goes between the parent net and the branch (or its earlier pads), beside the branch.
        set index 0
        while {[$block findInst ${name}_pad_${index}] ne "NULL" || [$block findNet ${name}_pad_${index}_net] ne "NULL"} {
          incr index
        }
        set pad_net [odb::dbNet_create $block ${name}_pad_${index}_net]
        $pad_net setSigType CLOCK
        set pad_master $master
        if {[string match BUF* [[$branch getMaster] getName]]} {
          set pad_master [$branch getMaster]
        }
        set buffer [odb::dbInst_create $block $pad_master ${name}_pad_${index}]
        $buffer setLocation {*}[$branch getLocation]
        $buffer setPlacementStatus PLACED
        $input disconnect
        $input connect $pad_net
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $pad_net
        dict set inputs $name [$buffer findITerm A]
        dict set pads $name [linsert [dict get $pads $name] 0 [list $buffer $input]]
        incr added
        incr changes
      } elseif {$gap <= -$::branch_tolerance && [llength [dict get $pads $name]]} {
        lassign [lindex [dict get $pads $name] 0] buffer next
        set pad_net [[$buffer findITerm Y] getNet]
        $next disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $pad_net
        $next connect $parent
        dict set inputs $name $next
        dict set pads $name [lrange [dict get $pads $name] 1 end]
        dict set settled $name 1
        incr removed
        incr changes
      }
    }
    global_connect
    estimate_parasitics -placement
    puts [format "clock_branches: pass %d, target %.1f ps, %d changes" $pass $target $changes]
    if {$changes == 0} {
      break
    }
  }
  if {$changes != 0} {
    error "clock_branches: the branches did not settle in $pass passes"
  }
  foreach branch $branches {
    set name [$branch getName]
    puts [format "clock_branches: %s, %d sinks, %.1f ps, %d pads" $name [llength [dict get $sinks $name]] \
      [dict get $means $name] [llength [dict get $pads $name]]]
  }
  puts "clock_branches: $removed pads removed"
  return [expr {$added - $removed}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "clock_branches: [align_lane_branches] pads added"
