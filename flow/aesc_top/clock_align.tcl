# TOP TREE ALIGNMENT
# The top's own registers hang on five trees (clock_trunk.tcl): clk_top in the south strip and clk_top_r0 to
# clk_top_r3 in the spine and channels. Each tree is delayed at its root, one pad buffer at a time, until
# the mean arrival of its registers is within half a pad's delay (7.5 ps; a pad in the chain takes about
# 14 ps at SS) of the lanes' mean sink arrival: the arrival at the lane clock pins plus the mean of the
# lane view's clock tree paths. The tree stage aligns on estimated wires (clock.tcl); the ECO stage
# aligns again on the extracted routed level (eco.tcl), where the trunk to the lanes came out slower.
# Pads are only added, except in the ECO's second pass, which may remove them from a tree that came out late.
# Pads go in and come out at the root's end of the chain. Times are in ps, the unit of the SDC and
# of the lane's view.

set ::top_trees {clk_top clk_top_r0 clk_top_r1 clk_top_r2 clk_top_r3}
set ::top_tree_pad_master BUFx4f_ASAP7_75t_SL
set ::top_tree_tolerance 7.5
# Pads are removed from a late tree only when ECO_ALIGN_REMOVE is 1.
set ::top_tree_remove [expr {[info exists ::env(ECO_ALIGN_REMOVE)] && $::env(ECO_ALIGN_REMOVE) eq "1"}]

proc lane_view_insertion {} {
  set file [open $::env(LANE_TIMING_VIEW)]
  set text [read $file]
  close $file
  if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> low] ||
      ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> high]} {
    error "clock_align: no clock tree paths in $::env(LANE_TIMING_VIEW)"
  }
  return [expr {($low + $high) / 2.0}]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The tree net that a register's clock comes from, found up through the tree's buffers.
proc tree_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set level 0} {$level < 60} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[$net getName] in $::top_trees} {
      return [$net getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
  error "clock_align: [$inst getName] hangs from none of the top's trees"
}

# The output of the tree's root: the first driver up the chain from the tree net that is not one of its pads.
proc root_driver {block tree} {
  set net [$block findNet $tree]
  for {set level 0} {$level < 80} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock_align: $tree has no driver"
    }
    if {![regexp "^${tree}_pad_\\d+_buf\$" [[$driver getInst] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "clock_align: no root found above $tree"
}

# Adds pads until each tree is aligned. update is run after each pad, so that the next arrival is
# timed on the new pad. Returns the number of pads added.
proc align_top_trees {update} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::top_tree_pad_master]
  set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == aesc_lane"] -filter "name == clk"]
  if {[llength $lane_pins] != 8} {
    error "clock_align: expected 8 lane clock pins, found [llength $lane_pins]"
  }
  set insertion [lane_view_insertion]
  set tree_pins [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne "aesc_lane"} {
      dict lappend tree_pins [tree_of [sta::sta_to_db_inst $cell]] $pin
    }
  }
  set added 0
  set removed 0
  foreach tree $::top_trees {
    if {![dict exists $tree_pins $tree]} {
      error "clock_align: the tree $tree has no registers"
    }
    set pins [dict get $tree_pins $tree]
    set tree_net [$block findNet $tree]
    for {set pad 0} {$pad < 40} {incr pad} {
      set target [expr {[mean_arrival $lane_pins] + $insertion}]
      set gap [expr {$target - [mean_arrival $pins]}]
      puts [format "clock_align: %s, %d registers, lane sinks %.1f ps, its registers %.1f ps" $tree \
        [llength $pins] $target [expr {$target - $gap}]]
      if {$gap < $::top_tree_tolerance && !($::top_tree_remove && $gap < -$::top_tree_tolerance)} {
        break
      }
      # Pads are added and removed at the root's end of the chain, so that the tree net keeps its driver and
      # its extracted wire: a pad put between the tree net and its driver made the net's extraction unusable,
      # and the tree was timed without its wire, 10 to 14 ps early, so that each tree came out late once its
      # pads were routed (eco-13: 11 to 17 ps after the lanes' sinks in four of the five trees).
      set root [root_driver $block $tree]
      set first_net [$root getNet]
      if {$gap < 0} {
        # A tree later than the lanes by more than the tolerance loses its first pad (the ECO's second pass,
        # after the first pass's pads were placed and routed).
        set buffer ""
        foreach iterm [$first_net getITerms] {
          if {[$iterm isInputSignal] && [regexp "^${tree}_pad_\\d+_buf\$" [[$iterm getInst] getName]]} {
            set buffer [$iterm getInst]
          }
        }
        if {$buffer eq ""} {
          break
        }
        set next_net [[$buffer findITerm Y] getNet]
        $root disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $first_net
        $root connect $next_net
        # The next net's wire ran from the removed pad, so it is routed again.
        if {[info exists ::env(ECO_REROUTE_NETS)]} {
          append ::env(ECO_REROUTE_NETS) " [$next_net getName]"
        } else {
          set ::env(ECO_REROUTE_NETS) [$next_net getName]
        }
        incr removed
        eval $update
        continue
      }
      # The new pad goes between the root and the net that it drives.
      set index 0
      while {[$block findInst ${tree}_pad_${index}_buf] ne "NULL" || [$block findNet ${tree}_pad_$index] ne "NULL"} {
        incr index
      }
      set pad_net [odb::dbNet_create $block ${tree}_pad_$index]
      $pad_net setSigType CLOCK
      set buffer [odb::dbInst_create $block $master ${tree}_pad_${index}_buf]
      $buffer setLocation {*}[[$root getInst] getLocation]
      $buffer setPlacementStatus PLACED
      $root disconnect
      $root connect $pad_net
      [$buffer findITerm A] connect $pad_net
      [$buffer findITerm Y] connect $first_net
      global_connect
      incr added
      eval $update
    }
  }
  if {$removed > 0} {
    puts "clock_align: $removed pads removed"
  }
  return $added
}
