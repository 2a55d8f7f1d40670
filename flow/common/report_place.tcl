# Timing at SS, cell counts and congestion of a placed level, and the constraint checks that CI fails on.

set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7

# SLOW CORNER
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*]] {
  read_liberty $lib
}
foreach lib [concat [glob $platform/lib/NLDM/fakeregfile_*.lib] $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_db $results/3_place.odb
source $platform/setRC.tcl

# CONSTRAINTS
# A name in the SDC that matches nothing is an error here, not a warning.
set unmatched {}
foreach id {349 350 351 352 353 354 355 356 357 358 359 360 361 362 363 364 365 366 367 368 369 370 371} {
  suppress_message STA $id
}
proc note_unmatched {command args} {
  global unmatched
  set found [uplevel 1 [list ::original_$command {*}$args]]
  if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
    lappend unmatched "$command $args"
  }
  return $found
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::original_$command
  proc ::$command {args} "note_unmatched $command {*}\$args"
}
read_sdc $::env(AESC_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::original_$command ::$command
}
estimate_parasitics -placement

# TIMING
report_units
puts "setup_wns_ps [format %.1f [worst_slack -max]]"
puts "setup_tns_ps [format %.1f [total_negative_slack -max]]"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# CELLS
set block [ord::get_db_block]
set cells 0
set area 0.0
set slvt 0
set flops 0
set macros 0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set inst_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $inst_area}]
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set area [expr {$area + $inst_area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    incr flops
  }
  set path [split [$inst getName] "/"]
  set unit [expr {[llength $path] > 1 ? [regsub -all {\\?\[[0-9]+\\?\]} [lindex $path 0] {[*]}] : "(lane or top level)"}]
  dict incr units $unit
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts "cells $cells"
puts "flops $flops"
puts "cell_area_um2 [format %.1f $area]"
puts "macros $macros, macro_area_um2 [format %.1f $macro_area]"
puts "utilization_pct [format %.1f [expr {100.0 * ($area + $macro_area) / $core_area}]]"
puts "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts "cells by unit (first level of the instance name):"
foreach unit [lsort [dict keys $units]] {
  puts [format "  %-40s %7d" $unit [dict get $units $unit]]
}

# CONGESTION
# Global routing of a congested top takes longer than the rest of the stage: CONGESTION=0 leaves it out.
if {![info exists ::env(CONGESTION)] || $::env(CONGESTION)} {
  set top_layer [dict get {aesc_lane M5 aesc_top M7} $level]
  set_global_routing_layer_adjustment M2-$top_layer 0.2
  set_routing_layers -signal M2-$top_layer

  # Ten rounds tell a routable placement from one that is not, where the default fifty can take an hour.
  global_route -allow_congestion -congestion_iterations 10 -congestion_report_file \
    $results/../../../../report_place_congestion.rpt -verbose
}

# FAILURES
set failures {}
if {[llength $unmatched]} {
  foreach entry $unmatched {
    puts "constraint matches nothing: $entry"
  }
  lappend failures "[llength $unmatched] constraints match nothing"
}
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
puts $setup_report
if {[string trim $setup_report] ne ""} {
  lappend failures "check_setup reports unconstrained or unclocked items"
}
if {[llength $failures]} {
  puts "FLOW CHECK FAIL: [join $failures {, }]"
  exit 1
}
puts "FLOW CHECK PASS"
