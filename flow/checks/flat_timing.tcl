set start_time [clock seconds]
set failures 0

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Without parasitics the corner reads ss_no_spef, so that no such figure passes for an extracted one.
set corner [setting CORNER ""]
set mode [setting MODE ""]
set no_spef [expr {[setting NO_SPEF 0] eq "1"}]
set label [expr {$no_spef ? "${corner}_no_spef $mode" : "$corner $mode"}]

proc fail {message} {
  global failures label
  puts "FAIL $label $message"
  incr failures
}

proc finish {} {
  global failures label no_spef start_time
  puts "flat $label seconds [expr {[clock seconds] - $start_time}]"
  if {$no_spef} {
    puts "FLAT FAIL $label: no parasitics read, development figures only (failures $failures)"
    exit 1
  }
  if {$failures} {
    puts "FLAT FAIL $label failures $failures"
    exit 1
  }
  puts "FLAT PASS $label"
  exit 0
}

# "top", or the index of the lane that holds the pin, port or instance
proc partition {name} {
  if {[regexp {^g_lane\[(\d+)\]\.u_lane/} $name -> k]} {
    return $k
  }
  return top
}

# INPUTS
set lane_netlist [setting LANE_NETLIST build/aesc_lane/final.v]
set top_netlist [setting TOP_NETLIST build/aesc_top/final.v]
set lane_spef [setting LANE_SPEF build/aesc_lane/final.spef]
set top_spef [setting TOP_SPEF build/aesc_top/final.spef]
set sdc constraints/aesc_top.$mode.sdc
set inputs [list $lane_netlist $top_netlist $sdc constraints/aesc_top.sdc /opt/signoff/sdc.tcl]
if {!$no_spef} {
  lappend inputs $lane_spef $top_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {$corner ni {ss ff} || $mode ni {func shift}} {
  fail "CORNER must be ss or ff and MODE func or shift"
}
if {$failures} {
  finish
}
puts "flat $label netlists $lane_netlist $top_netlist"

# LIBRARIES
# The families and date stamps are the platform's. A wider glob would also read the placeholder flop views
# and, through a link, a second copy of one SIMPLE library.
set nldm [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set tag [dict get {ss SS ff FF} $corner]
foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    set found [glob -nocomplain $nldm/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${stamp}.lib*]
    if {[llength $found] != 1} {
      fail "expected one Liberty file for $family $vt $tag, found [llength $found]"
      continue
    }
    read_liberty [lindex $found 0]
  }
}
set macro_libs [glob -nocomplain $nldm/fakeregfile_*.lib]
if {![llength $macro_libs]} {
  fail "no fakeregfile Liberty in $nldm"
}
foreach lib $macro_libs {
  read_liberty $lib
}
if {$failures} {
  finish
}
set to_ns [expr {[sta::unit_scale time] / 1e-9}]

# NETLISTS
read_verilog $lane_netlist
read_verilog $top_netlist
link_design aesc_top

# Lane instances
set lanes {}
for {set k 0} {$k < 8} {incr k} {
  set lane [get_cells -quiet "g_lane\[$k\].u_lane"]
  if {![llength $lane]} {
    fail "no instance g_lane\[$k\].u_lane"
    continue
  }
  if {[get_property $lane ref_name] ne "aesc_lane" || ![get_property $lane is_hierarchical]} {
    fail "g_lane\[$k\].u_lane is a black box [get_property $lane ref_name], not the lane netlist's module"
    continue
  }
  lappend lanes $k
}
foreach lane [get_cells -filter "ref_name == aesc_lane" *] {
  if {![regexp {^g_lane\[[0-7]\]\.u_lane$} [get_full_name $lane]]} {
    fail "lane instance [get_full_name $lane] besides g_lane\[0..7\].u_lane"
  }
}

# Unlinked cells
set cells 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr cells
  if {[get_property $cell liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
puts "flat $label cells $cells lanes [llength $lanes]"
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances without a Liberty cell, first [join [lrange $unlinked 0 4] ", "]"
}
if {$failures} {
  finish
}

# PARASITICS
proc annotation {{listing 0}} {
  sta::redirect_string_begin
  if {$listing} {
    report_parasitic_annotation -report_unannotated
  } else {
    report_parasitic_annotation
  }
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "parasitics: report_parasitic_annotation gave no counts"
    finish
  }
  return [list $unannotated $partial $text]
}

# Leaf pins and top ports on a net, followed through lane pins both ways. A lane's port net bears the
# name of the lane pin that continues it outside.
proc net_pins {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set name [get_full_name $net]
    if {$name in $seen} {
      continue
    }
    lappend seen $name
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical]} {
        lappend pending {*}[get_nets -quiet [get_full_name $pin]]
      } else {
        lappend found $pin
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      lappend found $port
    }
    foreach pin [get_pins -quiet $name] {
      if {[get_property $pin is_hierarchical]} {
        lappend pending {*}[get_nets -quiet -of_objects $pin]
      }
    }
  }
  return $found
}

# Loads of a driver that the annotation report names, escaped or not; one if it can't be found
proc load_count {name} {
  foreach form [list $name [string map {\\ ""} $name]] {
    set net ""
    if {[llength [get_pins -quiet $form]] == 1} {
      set net [get_nets -quiet -of_objects [get_pins $form]]
    } elseif {[llength [get_ports -quiet $form]] == 1} {
      set net [get_nets -quiet $form]
    } else {
      continue
    }
    if {$net eq "NULL" || ![llength $net]} {
      return 0
    }
    return [expr {[llength [net_pins $net]] - 1}]
  }
  return 1
}

# Drivers newly annotated by one SPEF
proc read_parasitics {file path} {
  global label
  set before [lindex [annotation] 0]
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  set after [lindex [annotation] 0]
  set scope [expr {$path eq "" ? "top" : $path}]
  puts "parasitics $label read $scope $file drivers [expr {$before - $after}]"
  if {$after >= $before} {
    fail "parasitics: $file annotates nothing in $scope"
  }
}

# One copy of the lane's SPEF for each instance. BAD=no_lane_spef leaves lane 5 out, which the annotation
# check must refuse.
if {$no_spef} {
  puts "parasitics $label none: wire delays are zero, development only"
} else {
  read_parasitics $top_spef ""
  foreach k $lanes {
    if {[setting BAD ""] eq "no_lane_spef" && $k == 5} {
      puts "parasitics $label fault: SPEF of g_lane\[5\].u_lane left out"
      continue
    }
    read_parasitics $lane_spef "g_lane\[$k\].u_lane"
  }

  # A driver without loads has no extracted net and counts for nothing.
  lassign [annotation 1] unannotated partial text
  set loaded [dict create]
  set unloaded 0
  set missed {}
  set section ""
  foreach line [split $text "\n"] {
    if {[string match "Found * partially*" $line]} {
      set section partial
      continue
    }
    if {[string match "Found *" $line]} {
      set section bare
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
      continue
    }
    if {$section eq "partial"} {
      lappend missed $name
      continue
    }
    if {[load_count $name]} {
      dict lappend loaded [partition [string map {\\ ""} $name]] $name
    } else {
      incr unloaded
    }
  }
  set loaded_count 0
  dict for {scope names} $loaded {
    set where [expr {$scope eq "top" ? "top" : "g_lane\[$scope\].u_lane"}]
    puts "parasitics $label unannotated $where loaded [llength $names], first [join [lrange $names 0 2]]"
    incr loaded_count [llength $names]
  }
  puts "parasitics $label unannotated $unannotated loaded $loaded_count unloaded $unloaded partial $partial"
  if {[llength $missed]} {
    puts "parasitics $label partly annotated nets miss [llength $missed] pins, first [join [lrange $missed 0 4]]"
  }
  if {$loaded_count || $partial} {
    fail "parasitics: $loaded_count loaded drivers unannotated and $partial partially annotated, none allowed"
  }
  if {$failures} {
    finish
  }
}

# PATH GROUPS
# The groups are set ahead of the constraints, whose mean-arrival lookup times the whole design.
set starts [dict create]
set ends [dict create]
foreach pin [all_registers -clock_pins] {
  dict lappend starts [partition [get_full_name $pin]] $pin
}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk reg_clk}} {
    dict lappend starts top $port
  }
}
set check_cells [lsort -unique [concat [all_registers -cells] [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
  [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]]]
foreach pin [get_pins -of_objects $check_cells -filter "direction == input"] {
  if {![get_property $pin is_clock]} {
    dict lappend ends [partition [get_full_name $pin]] $pin
  }
}
foreach port [all_outputs] {
  dict lappend ends top $port
}

# Top, lane, and both directions across each lane's edge
set groups [dict create in_top in_top]
group_path -name in_top -from [dict get $starts top] -to [dict get $ends top]
foreach k $lanes {
  if {![dict exists $starts $k] || ![dict exists $ends $k]} {
    fail "g_lane\[$k\].u_lane has no registers"
    continue
  }
  group_path -name in_lane_$k -from [dict get $starts $k] -to [dict get $ends $k]
  group_path -name top_to_lane_$k -from [dict get $starts top] -to [dict get $ends $k]
  group_path -name lane_to_top_$k -from [dict get $starts $k] -to [dict get $ends top]
  dict set groups in_lane_$k in_lane
  dict set groups top_to_lane_$k top_to_lane
  dict set groups lane_to_top_$k lane_to_top
}

# CONSTRAINTS
# The top's constraints hold no SRAM, so the lane's 10% derate on the typical-only register file views
# is set here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# OpenSTA passes no clock through an ICG whose test enable is held at 1, so in shift every SRAM would be
# left unclocked and untimed. The gates' SE pins are taken as unknown instead, which passes the clock as
# the open gate does.
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_logic_dc [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

# Here the mean arrival that port budgets count from takes in the lanes' registers, since without a database
# no lane is known as a block. The top's own sign-off takes the top's registers alone. The two differ by
# the top trees' offset from the mean lane sink, which the tree alignment keeps within 7.5 ps (run views-1).
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach reference [array names ::clock_arrival::chosen] {
  lassign [split $reference ,] clock pin
  puts "constraints $label port budgets of $clock count from $pin"
}

# SLACK
# Category and key, such as top_to_lane[3]
proc category {path_end} {
  set from [partition [get_full_name [get_property $path_end startpoint]]]
  set to [partition [get_full_name [get_property $path_end endpoint]]]
  if {$from eq "top" && $to eq "top"} {
    return [list in_top in_top]
  }
  if {$from eq "top"} {
    return [list top_to_lane "top_to_lane\[$to\]"]
  }
  if {$to eq "top"} {
    return [list lane_to_top "lane_to_top\[$from\]"]
  }
  return [list in_lane "in_lane\[$to\]"]
}

# A report's text, each line under the corner and mode
proc tool_text {prefix command} {
  sta::redirect_string_begin
  {*}$command
  set text [sta::redirect_string_end]
  foreach line [split [string trimright $text] "\n"] {
    puts "$prefix | $line"
  }
  return $text
}

proc tool_figure {command pattern} {
  global label
  set text [tool_text "report $label" $command]
  if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
    fail "could not read '$command': [string trim $text]"
    return 0.0
  }
  return $value
}

proc slack_of {path_end} {
  global to_ns
  return [expr {[get_property $path_end slack] * $to_ns}]
}

set categories {in_top in_lane top_to_lane lane_to_top}
foreach {check delay} {setup max hold min} {
  # Worst path of each group
  set worst [dict create]
  set worst_group [dict create]
  foreach path_end [find_timing_paths -path_group [dict keys $groups] -path_delay $delay -group_path_count 1] {
    set slack [slack_of $path_end]
    set keys [category $path_end]
    foreach key $keys {
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
        dict set worst_group $key [string map {[ _ ] ""} [lindex $keys 1]]
      }
    }
  }

  # Violating endpoints, each counted once
  set violations [dict create]
  foreach path_end [find_timing_paths -path_group [dict keys $groups] -path_delay $delay -group_path_count 1000000 \
    -slack_max 0] {
    set slack [slack_of $path_end]
    if {$slack >= 0} {
      continue
    }
    set endpoint [get_full_name [get_property $path_end endpoint]]
    foreach key [category $path_end] {
      if {![dict exists $violations $key $endpoint] || $slack < [dict get $violations $key $endpoint]} {
        dict set violations $key $endpoint $slack
      }
    }
  }

  # Figures by category and lane
  foreach name $categories {
    set keys [list $name]
    if {$name ne "in_top"} {
      foreach k $lanes {
        lappend keys "$name\[$k\]"
      }
    }
    foreach key $keys {
      if {![dict exists $worst $key]} {
        fail "$check $key: no paths"
        continue
      }
      set slacks {}
      if {[dict exists $violations $key]} {
        set slacks [dict values [dict get $violations $key]]
      }
      puts [format "%s %s %s wns %.3f tns %.3f paths %d" $check $label $key [dict get $worst $key] \
        [tcl::mathop::+ 0.0 {*}$slacks] [llength $slacks]]
    }
  }

  # Paths outside the groups
  set others {}
  foreach name [sta::path_group_names] {
    if {![dict exists $groups $name]} {
      lappend others $name
    }
  }
  puts "$check $label groups that must be empty: $others"
  if {[llength $others]} {
    foreach path_end [find_timing_paths -path_group $others -path_delay $delay -group_path_count 3] {
      fail [format "%s path outside the groups: %s to %s slack %.3f" $check \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
        [slack_of $path_end]]
    }
  }

  # Whole design
  set side [expr {$delay eq "max" ? "-max" : "-min"}]
  set wns [expr {[tool_figure [list report_worst_slack $side -digits 3] {worst slack \S+ (\S+)}] * $to_ns}]
  set tns [expr {[tool_figure [list report_tns $side -digits 3] {tns \S+ (\S+)}] * $to_ns}]
  puts [format "%s %s all wns %.3f tns %.3f paths %d" $check $label $wns $tns [sta::endpoint_violation_count $delay]]
  set least 1e9
  foreach name $categories {
    if {[dict exists $worst $name]} {
      set least [expr {min($least, [dict get $worst $name])}]
    }
  }
  if {abs($least - $wns) > 0.0005} {
    fail [format "%s worst slack %.3f lies outside the groups, whose worst is %.3f" $check $wns $least]
  }

  # Setup at SS, hold at both corners
  if {$check eq "hold" || $corner eq "ss"} {
    set verdict [expr {$wns >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%s %s %s_slack derated all %.3f limit 0.000 (%s closed at %s)" $verdict $label $check $wns $check \
      [expr {$check eq "hold" ? "SS and FF" : "SS"}]]
  }

  # Worst paths
  foreach name $categories {
    if {![dict exists $worst $name]} {
      continue
    }
    set shown {}
    foreach path_end [find_timing_paths -path_group [dict keys [dict filter $groups value $name]] -path_delay $delay \
      -group_path_count 5 -sort_by_slack] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      if {[llength $shown] == 5 || $endpoint in $shown} {
        continue
      }
      lappend shown $endpoint
      puts [format "%s %s %s path %.3f from %s to %s" $check $label $name [slack_of $path_end] \
        [get_full_name [get_property $path_end startpoint]] $endpoint]
    }
    tool_text "$check $label $name" [list report_checks -path_group [dict get $worst_group $name] -path_delay $delay \
      -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3]
  }
}

# TRANSITIONS
# Every leaf pin against its Liberty limit, flat. A lane's first cells see the top's wire and the lane's own
# wire together, which neither level sees alone. BAD=slew_limit tightens every limit to 1 ps.
if {[setting BAD ""] eq "slew_limit"} {
  set_max_transition 1 [current_design]
}
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_count 0
set slew_in_lanes 0
set slew_worst ""
set slew_worst_value 0.0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> pin slew]} {
    continue
  }
  incr slew_count
  if {[partition $pin] ne "top"} {
    incr slew_in_lanes
  }
  if {$slew > $slew_worst_value} {
    set slew_worst $pin
    set slew_worst_value $slew
  }
}
if {$slew_count == 0 && [regexp {VIOLATED} $text]} {
  fail "transition: the slew report's lines were not read"
}
set verdict [expr {$slew_count == 0 ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr failures
}
puts [format "%s %s transition pins over their limit %d, in lanes %d, worst %s %.3f ns" $verdict $label $slew_count \
  $slew_in_lanes [expr {$slew_worst eq "" ? "none" : $slew_worst}] [expr {$slew_worst_value * $to_ns}]]

# CLOCK TREE
# Sinks of the core clock are the flops' clock pins and both clock pins of each SRAM, since STA lists only
# rclk among register clock pins.
set sinks [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] srams
    }
  }
}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![dict exists $sinks [get_full_name $pin]]} {
    dict set sinks [get_full_name $pin] flops
  }
}

# The flat netlist has no timing point on a lane's edge, so the first pins inside a lane stand for its clock
# pin, with the lane's short wire from the pin to them.
set tree [dict create]
set entries [dict create]
set entry_pins [dict create]
set strays {}
proc walk {driver net edge} {
  global tree sinks entries entry_pins strays
  foreach load [net_pins $net] {
    set name [get_full_name $load]
    if {$name eq $driver} {
      continue
    }
    set lane [partition $name]
    if {$lane ne "top" && [partition $driver] ne $lane} {
      dict lappend entries $lane [list $load $edge]
      dict set entry_pins $name 1
    }
    if {[dict exists $sinks $name]} {
      dict lappend tree $driver [list sink $load $edge $name]
      continue
    }
    if {[string first / $name] < 0} {
      lappend strays $name
      continue
    }
    set cell [get_cells -of_objects $load]
    set master [get_lib_cells -of_objects $cell]
    if {![get_property $master is_buffer] && ![get_property $master is_inverter] &&
        ![string match ICG* [get_property $cell ref_name]]} {
      lappend strays $name
      continue
    }
    if {[get_property $master is_inverter]} {
      set next [dict get {rise fall fall rise} $edge]
    } else {
      set next $edge
    }
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      dict lappend tree $driver [list node $out $next $name]
      set net [get_nets -quiet -of_objects $out]
      if {$net ne "NULL"} {
        walk [get_full_name $out] $net $next
      }
    }
  }
}

# Walk from the clock port
walk clk [get_nets clk] rise
set reached 0
dict for {driver children} $tree {
  foreach child $children {
    if {[lindex $child 0] eq "sink"} {
      incr reached
    }
  }
}
puts "clock $label sinks [dict size $sinks] reached $reached drivers [dict size $tree] other loads [llength $strays]"
if {$reached != [dict size $sinks]} {
  fail "clock: [expr {[dict size $sinks] - $reached}] of [dict size $sinks] sinks not reached from the clk port"
}
if {[llength $strays]} {
  puts "clock $label other loads of the tree, first [join [lrange $strays 0 4]]"
}

# ARRIVALS
proc arrival {pin side edge} {
  global to_ns
  set value [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "clock: no arrival at [get_full_name $pin] ($side $edge)"
    return 0.0
  }
  return [expr {$value * $to_ns}]
}

# Latest late and earliest early arrival under a driver, and the widest skew between two of its leaves less
# the difference on their common path, which timing credits back. The leaves are the sinks of one lane,
# of all, or the lanes' clock pins. Each result also names its latest and earliest leaf, and the pair that
# sets its skew with their common driver.
proc spread {driver group} {
  global tree late early entry_pins
  set results {}
  foreach child [dict get $tree $driver] {
    lassign $child kind pin edge load
    set name [get_full_name $pin]
    if {$group eq "pins"} {
      if {[dict exists $entry_pins $load]} {
        lappend results [list [dict get $late $load] [dict get $early $load] -1.0 $load $load {}]
        continue
      }
    } elseif {$kind eq "sink"} {
      if {$group eq "all" || [partition $name] eq $group} {
        lappend results [list [dict get $late $name] [dict get $early $name] -1.0 $name $name {}]
      }
    }
    if {$kind eq "node" && [dict exists $tree $name]} {
      set result [spread $name $group]
      if {[llength $result]} {
        lappend results $result
      }
    }
  }
  if {![llength $results]} {
    return {}
  }
  set widest [lindex [lsort -real -decreasing -index 2 $results] 0]
  set skew [lindex $widest 2]
  set pair_info [lindex $widest 5]
  if {[llength $results] > 1} {
    set by_late [lsort -real -decreasing -index 0 $results]
    set by_early [lsort -real -increasing -index 1 $results]
    set credit [expr {[dict get $late $driver] - [dict get $early $driver]}]
    if {[lindex $by_late 0] ne [lindex $by_early 0]} {
      set pair [expr {[lindex $by_late 0 0] - [lindex $by_early 0 1]}]
      set ends [list [lindex $by_late 0 3] [lindex $by_early 0 4]]
    } else {
      set first [expr {[lindex $by_late 0 0] - [lindex $by_early 1 1]}]
      set second [expr {[lindex $by_late 1 0] - [lindex $by_early 0 1]}]
      if {$first >= $second} {
        set pair $first
        set ends [list [lindex $by_late 0 3] [lindex $by_early 1 4]]
      } else {
        set pair $second
        set ends [list [lindex $by_late 1 3] [lindex $by_early 0 4]]
      }
    }
    if {$pair - $credit > $skew} {
      set skew [expr {$pair - $credit}]
      set pair_info [list {*}$ends $driver $credit]
    }
  }
  set latest [lindex [lsort -real -decreasing -index 0 $results] 0]
  set earliest [lindex [lsort -real -increasing -index 1 $results] 0]
  return [list [lindex $latest 0] [lindex $earliest 1] $skew [lindex $latest 3] [lindex $earliest 4] $pair_info]
}

proc leaves {driver} {
  global tree
  set names {}
  foreach child [dict get $tree $driver] {
    lassign $child kind pin edge name
    if {$kind eq "sink"} {
      lappend names $name
    } elseif {[dict exists $tree [get_full_name $pin]]} {
      lappend names {*}[leaves [get_full_name $pin]]
    }
  }
  return $names
}

proc statistics {names} {
  global late early
  set lates [lmap name $names {dict get $late $name}]
  set earlies [lmap name $names {dict get $early $name}]
  return [list [tcl::mathfunc::min {*}$earlies] [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] \
    [tcl::mathfunc::max {*}$lates]]
}

proc measure {derate} {
  global tree sinks entries entry_pins lanes late early figures label
  set root [sta::get_port_pin [get_ports clk]]
  set late [dict create clk [arrival $root max rise]]
  set early [dict create clk [arrival $root min rise]]
  dict for {driver children} $tree {
    foreach child $children {
      lassign $child kind pin edge
      dict set late [get_full_name $pin] [arrival $pin max $edge]
      dict set early [get_full_name $pin] [arrival $pin min $edge]
    }
  }
  dict for {k pins} $entries {
    foreach entry $pins {
      lassign $entry pin edge
      dict set late [get_full_name $pin] [arrival $pin max $edge]
      dict set early [get_full_name $pin] [arrival $pin min $edge]
    }
  }
  set members [dict create]
  dict for {name kind} $sinks {
    if {[dict exists $late $name]} {
      set where [partition $name]
      dict lappend members $where,$kind $name
      dict lappend members $where $name
      if {$where ne "top"} {
        dict lappend members lanes $name
      }
    }
  }

  # Each lane
  foreach k $lanes {
    set lane "g_lane\[$k\]"
    if {![dict exists $entries $k] || ![dict exists $members $k]} {
      fail "clock: clk does not reach $lane"
      continue
    }
    set pin_late [tcl::mathfunc::max {*}[lmap entry [dict get $entries $k] {
      dict get $late [get_full_name [lindex $entry 0]]
    }]]
    set line [format "arrival %s %s %s pin %.3f" $label $derate $lane $pin_late]
    foreach kind {flops srams} {
      if {[dict exists $members $k,$kind]} {
        set names [dict get $members $k,$kind]
        append line [format " %s min %.3f mean %.3f max %.3f count %d" $kind {*}[statistics $names] [llength $names]]
      } else {
        fail "clock: $lane has no $kind on clk"
      }
    }
    set skew [expr {max(0.0, [lindex [spread clk $k] 2])}]
    puts [format "%s skew %.3f" $line $skew]
    lassign [statistics [dict get $members $k]] minimum mean maximum
    dict set figures lane_pin $derate $lane $pin_late
    dict set figures lane_insertion $derate $lane [expr {$maximum - $pin_late}]
    dict set figures lane_skew $derate $lane $skew
  }
  if {[dict size $entry_pins] > 1} {
    set skew [expr {max(0.0, [lindex [spread clk pins] 2])}]
    puts [format "arrival %s %s pins spread %.3f count %d" $label $derate $skew [dict size $entry_pins]]
    dict set figures pin_spread $derate all $skew
  }

  # Top sinks against the lanes
  if {![dict exists $members top] || ![dict exists $members lanes]} {
    fail "clock: no sinks of clk in the top or in the lanes"
    return
  }
  lassign [statistics [dict get $members top]] minimum mean maximum
  set lane_mean [lindex [statistics [dict get $members lanes]] 1]
  puts [format "arrival %s %s top flops min %.3f mean %.3f max %.3f count %d, mean lane sink %.3f" $label $derate \
    $minimum $mean $maximum [llength [dict get $members top]] $lane_mean]
  dict set figures top_alignment $derate top [expr {max($maximum - $lane_mean, $lane_mean - $minimum)}]

  # Each of the top's register trees, from the driver of its root net
  foreach tree_net {clk_top clk_top_r0 clk_top_r1 clk_top_r2 clk_top_r3} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet $tree_net] -filter "direction == output"]
    if {[llength $driver] != 1 || ![dict exists $tree [get_full_name $driver]]} {
      fail "clock: the top's tree $tree_net is not on clk"
      continue
    }
    set names [leaves [get_full_name $driver]]
    puts [format "arrival %s %s top tree %s min %.3f mean %.3f max %.3f count %d" $label $derate $tree_net \
      {*}[statistics $names] [llength $names]]
  }

  # Both levels
  set all [concat [dict get $members top] [dict get $members lanes]]
  lassign [statistics $all] minimum mean maximum
  set result [spread clk all]
  set skew [lindex $result 2]
  puts [format "arrival %s %s all min %.3f mean %.3f max %.3f skew %.3f count %d" $label $derate $minimum $mean \
    $maximum $skew [llength $all]]
  if {[llength [lindex $result 5]] == 4} {
    lassign [lindex $result 5] late_sink early_sink common credit
    puts [format "arrival %s %s all skew pair late %s early %s common %s credit %.3f" $label $derate $late_sink \
      $early_sink $common $credit]
  }
  dict set figures insertion $derate all $maximum
  dict set figures skew $derate all $skew
}

# PARTITION BUDGETS
# What the top takes of each crossing, in place, against the budgets that the lane alone is signed off with
# (the lane's constraints; the plan of record, "Partition budgets", with its formulas). For lane k, M is the mean
# arrival at its sinks and L the arrival at its clock pin, late or early, with the derate. An input's data
# arrive at its first pins in the lane at D, and its launching register's clock shares the trunk with the
# lane's pin down to a common driver; u is the late-early spread from there to the lane's pin, which clock
# reconvergence credits in place but not alone. An output leaves from the lane's driver pin, where the top
# requires its data by R (setup) and holds them until H (hold).
#   input max  D_late - M_late + u     (SS)      input min   D_early - M_early - u   (SS and FF)
#   output max L_late + M_early - L_early + T - U_setup - R   (SS)
#   output min L_early + M_late - L_late + U_hold - H          (SS and FF)
# with T the clock's period and U the lane's uncertainties. The scan outputs have an output max of their own,
# and in shift the scan inputs and outputs both take the lane's share of the shift period.
# scan_en is left out: it comes from the top's port and keeps a budget of its own. BAD=partition_budget tightens the input max to 0 ps, which must fail.
proc lane_budgets {} {
  set file [open constraints/aesc_lane.sdc]
  set text [read $file]
  close $file
  set found [dict create]
  foreach {key pattern} {
    input_max {\nset_input_delay \{\*\}\$outside -max (-?[0-9.]+) \$inputs}
    input_min {\nset_input_delay \{\*\}\$outside -min (-?[0-9.]+) \$inputs}
    output_max {\nset_output_delay \{\*\}\$outside -max (-?[0-9.]+) \$outputs}
    output_min {\nset_output_delay \{\*\}\$outside -min (-?[0-9.]+) \$outputs}
    scan_output_max {\nset_output_delay \{\*\}\$outside -max (-?[0-9.]+) \[get_ports scan_out\*\]}
    setup_uncertainty {\nset_clock_uncertainty -setup (-?[0-9.]+) }
    hold_uncertainty {\nset_clock_uncertainty -hold (-?[0-9.]+) }
  } {
    if {![regexp $pattern $text -> value]} {
      fail "partition budgets: no $key in constraints/aesc_lane.sdc"
      continue
    }
    # The lane's constraints are in ps.
    dict set found $key [expr {$value / 1000.0}]
  }
  # In shift the scan ports take a share of the period, set inside the lane's shift condition.
  if {![regexp {\n\s*set scan_share \[expr \{([0-9.]+) \* \$clock_period\}\]} $text -> share]} {
    fail "partition budgets: no scan_share in constraints/aesc_lane.sdc"
  } else {
    dict set found scan_share $share
  }
  if {[setting BAD ""] eq "partition_budget" && [dict exists $found input_max]} {
    puts "partition $::label fault: input max budget taken as 0 ps"
    dict set found input_max 0.0
  }
  return $found
}

# The drivers up the tree from a pin of the tree, nearest first.
proc tree_ancestors {name} {
  global tree_parent
  set chain {}
  while {[dict exists $tree_parent $name]} {
    set name [dict get $tree_parent $name]
    lappend chain $name
  }
  return $chain
}

# u for lane k and a top register's clock pin, in ns.
proc unshared_spread {k sink} {
  global late early lane_entry
  set entry [dict get $lane_entry $k]
  set top_side [tree_ancestors $sink]
  set common ""
  foreach node [tree_ancestors $entry] {
    if {$node in $top_side} {
      set common $node
      break
    }
  }
  if {$common eq ""} {
    return 0.0
  }
  return [expr {([dict get $late $entry] - [dict get $early $entry]) - ([dict get $late $common] - [dict get $early $common])}]
}

# The clock pin of the register at a path's far end, or "" for a port.
proc register_clock_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell]} {
    return ""
  }
  foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $candidate is_clock]} {
      return [get_full_name $candidate]
    }
  }
  return ""
}

proc pin_time {pin property} {
  global to_ns
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return [expr {$value * $to_ns}]
}

proc partition_budgets {} {
  global tree late early lanes corner label failures to_ns tree_parent lane_entry sinks
  set budgets [lane_budgets]
  if {[dict size $budgets] != 8} {
    return
  }
  set period [expr {[get_property [get_clocks clk] period] * $to_ns}]
  global mode
  if {$mode eq "shift"} {
    dict set budgets scan_input_max [expr {[dict get $budgets scan_share] * $period}]
    dict set budgets scan_output_max [expr {[dict get $budgets scan_share] * $period}]
  } else {
    dict set budgets scan_input_max [dict get $budgets input_max]
  }
  # Parents in the tree, and the earliest first pin of each lane on the clock
  set tree_parent [dict create]
  dict for {driver children} $tree {
    foreach child $children {
      lassign $child kind pin edge name
      dict set tree_parent [expr {$kind eq "sink" ? $name : [get_full_name $pin]}] $driver
      if {$kind eq "node"} {
        dict set tree_parent $name $driver
        dict set tree_parent [get_full_name $pin] $name
      }
    }
  }
  set lane_entry [dict create]
  foreach k $lanes {
    foreach entry [dict get $::entries $k] {
      set name [get_full_name [lindex $entry 0]]
      if {![dict exists $lane_entry $k] || [dict get $late $name] > [dict get $late [dict get $lane_entry $k]]} {
        dict set lane_entry $k $name
      }
    }
  }
  foreach k $lanes {
    set lane_sinks {}
    foreach name [dict keys $sinks] {
      if {[partition $name] eq $k && [dict exists $late $name]} {
        lappend lane_sinks $name
      }
    }
    set m_late [expr {[tcl::mathop::+ {*}[lmap name $lane_sinks {dict get $late $name}]] / [llength $lane_sinks]}]
    set m_early [expr {[tcl::mathop::+ {*}[lmap name $lane_sinks {dict get $early $name}]] / [llength $lane_sinks]}]
    set entry [dict get $lane_entry $k]
    set l_late [dict get $late $entry]
    set l_early [dict get $early $entry]
    set figures [dict create input_max {-1e9 none} scan_input_max {-1e9 none} input_min {1e9 none} output_max {-1e9 none} \
      scan_output_max {-1e9 none} output_min {1e9 none}]
    set crossings 0
    set raw [dict create]
    foreach port [get_pins "g_lane\\\[$k\\\].u_lane/*"] {
      set port_name [get_full_name $port]
      set base [lindex [split $port_name /] end]
      if {[regexp {^(clk|scan_en)$} $base]} {
        continue
      }
      set direction [get_property $port direction]
      foreach leaf [net_pins [get_nets -of_objects $port]] {
        set name [get_full_name $leaf]
        if {[partition $name] ne $k} {
          continue
        }
        if {$direction eq "input" && [get_property $leaf direction] eq "input"} {
          incr crossings
          foreach {side figure} {max input_max min input_min} {
            if {$side eq "max" && $corner ne "ss"} {
              continue
            }
            if {$side eq "max" && [string match scan_in* $base]} {
              set figure scan_input_max
            }
            set times [lsearch -all -inline -not [lmap edge {rise fall} {pin_time $leaf arrival_${side}_$edge}] ""]
            if {[llength $times]} {
              set d [expr {$side eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
              dict lappend raw $figure [list [expr {$side eq "max" ? $d - $m_late : $d - $m_early}] $leaf $base]
            }
          }
        } elseif {$direction eq "output" && [get_property $leaf direction] eq "output"} {
          incr crossings
          foreach {side figure} {max output_max min output_min} {
            if {$side eq "max" && $corner ne "ss"} {
              continue
            }
            if {$side eq "max" && [string match scan_out* $base]} {
              set figure scan_output_max
            }
            set worst ""
            foreach edge {rise fall} {
              set arrival [pin_time $leaf arrival_${side}_$edge]
              set slack [pin_time $leaf slack_${side}_$edge]
              if {$arrival eq "" || $slack eq ""} {
                continue
              }
              if {$side eq "max"} {
                set required [expr {$arrival + $slack}]
                set value [expr {$l_late + $m_early - $l_early + $period - [dict get $budgets setup_uncertainty] - $required}]
                if {$worst eq "" || $value > $worst} { set worst $value }
              } else {
                set required [expr {$arrival - $slack}]
                set value [expr {$l_early + $m_late - $l_late + [dict get $budgets hold_uncertainty] - $required}]
                if {$worst eq "" || $value < $worst} { set worst $value }
              }
            }
            if {$worst eq ""} {
              continue
            }
            if {($side eq "max" && $worst > [lindex [dict get $figures $figure] 0]) ||
                ($side eq "min" && $worst < [lindex [dict get $figures $figure] 0])} {
              dict set figures $figure [list $worst $base]
            }
          }
        }
      }
    }
    # u is at most the lane pin's own late-early spread, so only inputs within that of the worst need their
    # launching register's clock traced.
    set bound [expr {$l_late - $l_early}]
    foreach {figure side sign} {input_max max 1 scan_input_max max 1 input_min min -1} {
      if {![dict exists $raw $figure]} {
        continue
      }
      set ranked [lsort -real -index 0 -[expr {$sign > 0 ? "decreasing" : "increasing"}] [dict get $raw $figure]]
      set head [lindex $ranked 0 0]
      foreach item $ranked {
        lassign $item value leaf base
        if {$sign * ($head - $value) > $bound} {
          break
        }
        set path [find_timing_paths -through $leaf -path_delay $side -group_path_count 1]
        if {![llength $path]} {
          set path [find_timing_paths -to $leaf -path_delay $side -group_path_count 1]
        }
        set u 0.0
        if {[llength $path]} {
          set start [register_clock_pin [get_property [lindex $path 0] startpoint]]
          if {$start ne "" && [dict exists $tree_parent $start]} {
            set u [unshared_spread $k $start]
          }
        }
        set value [expr {$value + $sign * $u}]
        if {$sign * ($value - [lindex [dict get $figures $figure] 0]) > 0} {
          dict set figures $figure [list $value $base]
        }
      }
    }
    puts [format "partition %s g_lane\[%s\] pin late %.3f early %.3f, mean sink late %.3f early %.3f, crossing pins %d" \
      $label $k $l_late $l_early $m_late $m_early $crossings]
    foreach figure {input_max scan_input_max input_min output_max scan_output_max output_min} {
      lassign [dict get $figures $figure] value pin
      if {$pin eq "none"} {
        if {[string match *_max $figure] && $corner ne "ss"} {
          continue
        }
        fail "partition g_lane\[$k\] $figure: no timed crossing"
        continue
      }
      set budget [dict get $budgets $figure]
      set ok [expr {[string match *_max $figure] ? $value <= $budget + 1e-6 : $value >= $budget - 1e-6}]
      if {!$ok} {
        incr failures
      }
      puts [format "%s %s partition g_lane\[%s\] %s %.3f budget %.3f (%s)" [expr {$ok ? "PASS" : "FAIL"}] $label $k \
        $figure $value $budget $pin]
    }
  }
}

# Derated, then nominal
set figures [dict create]
measure derated
partition_budgets
unset_timing_derate
measure nominal

# BUDGETS
# The plan of record, "Clocking", at SS: figure, derate, limit in ns, row of the table. Insertion is held
# at SS, where it is largest, and skew at both corners, because at FF it decides hold. The last two rows
# are the specification's targets.
set budgets {
  {lane_pin nominal 0.280 budget "clock port to each lane pin" ss}
  {lane_pin derated 0.294 budget "clock port to each lane pin" ss}
  {pin_spread nominal 0.010 budget "spread between the eight lane pins" {ss ff}}
  {lane_insertion nominal 0.220 budget "lane pin to lane sinks" ss}
  {lane_insertion derated 0.231 budget "lane pin to lane sinks" ss}
  {lane_skew nominal 0.030 budget "skew inside a lane" {ss ff}}
  {top_alignment nominal 0.015 budget "top sinks against the mean lane sink" {ss ff}}
  {insertion nominal 0.540 budget "insertion, port to any sink" ss}
  {insertion derated 0.570 budget "insertion, port to any sink" ss}
  {skew nominal 0.055 budget "skew across both levels" {ss ff}}
  {insertion derated 0.600 limit "the specification's insertion target" ss}
  {skew derated 0.100 limit "the specification's skew target" {ss ff}}
}
foreach budget $budgets {
  lassign $budget figure derate limit kind name corners
  if {$corner ni $corners} {
    continue
  }
  if {![dict exists $figures $figure $derate]} {
    fail "$figure $derate: no figure ($name)"
    continue
  }
  dict for {group value} [dict get $figures $figure $derate] {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "%s %s %s %s %s %.3f %s %.3f (%s)" $verdict $label $figure $derate $group $value $kind $limit $name]
  }
}

finish
