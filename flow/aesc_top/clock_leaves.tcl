# REGISTERS ON BRANCH NETS
# The tree builder can hang a register on a branch net beside the buffers of the next level: on build pins-1,
# u_regport/core_rdata[8] sat on clknet_4_0_0_clk_top with 11 buffers, the earliest sink of the design at SS
# by 11 ps. Such a register moves to the nearest leaf net of its own tree, a net that drives registers only.

proc clock_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {![[$inst getMaster] isBlock] && ([string match *DFF* $name] || [string match SDF* $name])}]
}

proc move_branch_registers {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set strays {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in $::top_trees} {
      continue
    }
    set buffers 0
    set registers {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        if {[clock_register [$iterm getInst]]} {
          lappend registers [$iterm getInst]
        } else {
          incr buffers
        }
      }
    }
    if {$driver eq "" || ![llength $registers]} {
      continue
    }
    # Registers on reg_clk hang from none of the top's trees and keep their tree.
    if {[catch {tree_of [lindex $registers 0]} tree]} {
      continue
    }
    if {$buffers == 0} {
      dict lappend leaves $tree [list $net {*}[$driver getLocation]]
    } elseif {$buffers >= 2} {
      lappend strays {*}$registers
    }
  }
  set moved 0
  foreach inst $strays {
    set tree [tree_of $inst]
    if {![dict exists $leaves $tree]} {
      error "clock_leaves: the tree $tree has no leaf net for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf [dict get $leaves $tree] {
      lassign $leaf net lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set clock_pin [$inst findITerm CLK]
    set old [[$clock_pin getNet] getName]
    $clock_pin disconnect
    $clock_pin connect $best
    puts "clock_leaves: [$inst getName] from $old to [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
    incr moved
  }
  return $moved
}
