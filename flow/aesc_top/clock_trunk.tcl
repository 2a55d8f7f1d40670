# Clock wires as they will be routed (see pre_cts.tcl).
set_wire_rc -clock -layer M5

source $::env(AESC_ROOT)/flow/common/floorplan_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The flow sources this file inside a procedure, so the procedures below share these as globals.
set ::trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set ::repeater_pitch 80.0

# Places a trunk buffer at x y (um), on its row's site grid, fed by input_net, and returns the new net it drives.
proc trunk_buffer {name x y input_net {output_name ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y_dbu >= [$box yMin] && $y_dbu < [$box yMax] && $x_dbu >= [$box xMin] && $x_dbu < [$box xMax]} {
      set site [[$row getSite] getWidth]
      set x_dbu [expr {[$box xMin] + (($x_dbu - [$box xMin]) / $site) * $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x_dbu [$box yMin]
      break
    }
  }
  $inst setPlacementStatus FIRM
  if {$output_name eq ""} {
    set output_name ${name}_net
  }
  set output_net [odb::dbNet_create $block $output_name]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  global_connect
  return $output_net
}

# Runs a net from one point to another through repeaters no further apart than repeater_pitch.
proc trunk_segment {prefix x1 y1 x2 y2 input_net} {
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set count [expr {int(ceil($length / $::repeater_pitch))}]
  set net $input_net
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / $count}]
    set net [trunk_buffer ${prefix}_$step [expr {$x1 + ($x2 - $x1) * $fraction}] [expr {$y1 + ($y2 - $y1) * $fraction}] $net]
  }
  return $net
}

proc iterm_center {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# LANE CLOCK PINS
# Rows of lane pairs, bottom up. Both pins of a row face the spine at one height.
set clock_net [[$block findBTerm clk] getNet]
set pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend pins [list $iterm {*}[iterm_center $iterm]]
  }
}
if {[llength $pins] != 8} {
  error "clock_trunk: expected 8 lane clock pins on clk, found [llength $pins]"
}
set pins [lsort -real -index 2 $pins]
set rows {}
for {set row 0} {$row < 4} {incr row} {
  set pair [lrange $pins [expr {2 * $row}] [expr {2 * $row + 1}]]
  if {abs([lindex $pair 0 2] - [lindex $pair 1 2]) > 0.01} {
    error "clock_trunk: the clock pins of row $row are not at one height"
  }
  lappend rows $pair
}
set spine_x [expr {([lindex $rows 0 0 1] + [lindex $rows 0 1 1]) / 2.0}]
set row_y {}
foreach pair $rows {
  lappend row_y [lindex $pair 0 2]
  foreach pin $pair {
    [lindex $pin 0] disconnect
  }
}

# TRUNK
# East along the south strip from the clock port, then north up the middle of the spine to the H-tree root
# halfway between rows 1 and 2.
lassign [iterm_center [lindex [[$block findBTerm clk] getBPins] 0]] port_x port_y
set trunk_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 2.0}]
set root_y [expr {([lindex $row_y 1] + [lindex $row_y 2]) / 2.0}]
set net [trunk_buffer clk_trunk_port $port_x $trunk_y $clock_net]
set foot_net [trunk_segment clk_trunk_east $port_x $trunk_y $spine_x $trunk_y $net]
set root_net [trunk_segment clk_trunk_north $spine_x $trunk_y $spine_x $root_y $foot_net]

# H-TREE
# From the root, equal branches of one and a half row pitches reach the four row taps. Each tap drives the
# two lane pins of its row, 5.4 um either side, over mirrored routes.
set pitch [expr {[lindex $row_y 2] - [lindex $row_y 1]}]
foreach {half members} {lower {0 1} upper {2 3}} {
  set branch_y [expr {([lindex $row_y [lindex $members 0]] + [lindex $row_y [lindex $members 1]]) / 2.0}]
  # The branch repeaters fall at the heights of rows 1 and 2, so they stand 2 um west of the row taps.
  set net [trunk_buffer clk_h_${half}_mid [expr {$spine_x - 2.0}] [expr {($root_y + $branch_y) / 2.0}] $root_net]
  set branch_net [trunk_buffer clk_h_$half $spine_x $branch_y $net]
  foreach row $members {
    set ::row_branch($row) $branch_net
    set tap_net [trunk_buffer clk_tap_$row $spine_x [lindex $row_y $row] $branch_net]
    foreach pin [lindex $rows $row] {
      [lindex $pin 0] connect $tap_net
    }
  }
}

# TOP REGISTERS
# The top's own sinks get trees of their own: those in the south strip on clk_top, fed down the spine from
# the H-tree root (or from the foot of the spine, TOP_SOUTH_BRANCH 0), and those in the spine and the row
# channels from the H-tree branch of the nearest lane row, on clk_top_r0 to clk_top_r3. Only these nets and reg_clk
# are given to the tree builder. One tree for all of them put its root at their centroid, halfway up the
# spine, and ran its lower levels back down to the south strip: its sinks spread over 136 ps at SS. Each
# tree is faster than the path through the trunk and a lane, so its arrival is aligned to the lane sinks
# after the tree (clock.tcl).
set lane_bottom [tcl::mathfunc::min {*}[lmap inst [macro_instances aesc_lane] {[$inst getBBox] yMin}]]
if {$::env(TOP_SOUTH_BRANCH) eq "1"} {
  # The south strip's tree is fed from the H-tree root down a branch of its own, 2 um east of the trunk, to
  # the top of the strip: buffers and wires like the trunk's, so that it tracks the lane pins from corner to
  # corner, where a chain of pads at the foot is cell delay only. The branch's tap is a buffer beside the
  # root, which leaves the root's load and the lane pins' arrival nearly as they were. Its length is fixed
  # here, before the tree exists; clock_align.tcl still trims it with pads, since it is built to come early.
  set branch_x [expr {$spine_x + 2.0}]
  set branch_end [expr {$lane_bottom / double($dbu) - 1.0}]
  set count [expr {int(ceil(($root_y - $branch_end) / $::repeater_pitch))}]
  set step [expr {($root_y - $branch_end) / $count}]
  set net [trunk_buffer clk_south_tap $branch_x $root_y $root_net]
  for {set stage 1} {$stage < $count} {incr stage} {
    set net [trunk_buffer clk_south_down_$stage $branch_x [expr {$root_y - $stage * $step}] $net]
  }
  set south_net [trunk_buffer clk_top_root $branch_x $branch_end $net clk_top]
} else {
  # The south strip's tree hangs from the foot of the spine, and its pads make up the whole climb.
  set south_net [trunk_buffer clk_top_root $spine_x [expr {$trunk_y + 2.0}] $foot_net clk_top]
}
set top_nets [dict create south $south_net]
for {set row 0} {$row < 4} {incr row} {
  # Two rows above the tap, which stands on the row of the lane pins.
  dict set top_nets $row [trunk_buffer clk_top_r${row}_root $spine_x [expr {[lindex $row_y $row] + 0.54}] \
    $::row_branch($row) clk_top_r$row]
}
set moved [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "clk_trunk_port"} {
    continue
  }
  set y [lindex [$inst getLocation] 1]
  if {$y < $lane_bottom} {
    set tree south
  } else {
    set y [expr {$y / double($dbu)}]
    set tree 0
    for {set row 1} {$row < 4} {incr row} {
      if {abs($y - [lindex $row_y $row]) < abs($y - [lindex $row_y $tree])} {
        set tree $row
      }
    }
  }
  $iterm disconnect
  $iterm connect [dict get $top_nets $tree]
  dict incr moved $tree
}
puts "clock_trunk: [llength [$block getInsts]] instances, top sinks per tree: $moved, root at $spine_x $root_y,\
  row pitch $pitch"
