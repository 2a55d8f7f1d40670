# LANE SINK ALIGNMENT
# The top's registers are delayed until their mean arrival is within 16 ps of the lanes' mean sink arrival,
# half of one pad buffer's delay (about 31 ps at SS), so that the pad count with the smaller gap stands:
# the arrival at the lane pins plus the mean of the lane view's clock tree paths. Times are in ps, the
# unit of the SDC and of the lane's view.
set ::clock_tree_built 1
read_sdc $::env(AESC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set lib_file [open $::env(LANE_TIMING_VIEW)]
set lib_text [read $lib_file]
close $lib_file
if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $lib_text -> lane_min] ||
    ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $lib_text -> lane_max]} {
  error "clock: no clock tree paths in $::env(LANE_TIMING_VIEW)"
}
set lane_insertion [expr {($lane_min + $lane_max) / 2.0}]

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
set lane_pins [get_pins -of_objects [get_cells -filter "ref_name == aesc_lane"] -filter "name == clk"]
set top_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "aesc_lane"} {
    lappend top_pins $pin
  }
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set root [$block findInst clk_top_root]
set top_net [$block findNet clk_top]
for {set pad 0} {$pad < 24} {incr pad} {
  set target [expr {[mean_arrival $lane_pins] + $lane_insertion}]
  set gap [expr {$target - [mean_arrival $top_pins]}]
  puts [format "clock: pad %d, lane sinks %.1f ps, top sinks %.1f ps" $pad $target [expr {$target - $gap}]]
  if {$gap < 16.0} {
    break
  }
  set pad_net [odb::dbNet_create $block clk_top_pad_$pad]
  $pad_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $delay_master clk_top_pad_$pad]
  $buffer setLocation {*}[$root getLocation]
  $buffer setPlacementStatus PLACED
  [$root findITerm Y] disconnect
  [$root findITerm Y] connect $pad_net
  [$buffer findITerm A] connect $pad_net
  [$buffer findITerm Y] connect $top_net
  set root $buffer
  global_connect
  estimate_parasitics -placement
}
detailed_placement

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again so that at_mean_arrival names a register near the mean clock arrival.
read_sdc $::env(AESC_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
