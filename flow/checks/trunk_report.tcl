# Reads the top's trunk and H-tree stage by stage at one corner, from the clock port to each lane pin.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set corner [setting CORNER ss]
set build [setting BUILD_ROOT build]
set tag [dict get {ss SS ff FF} $corner]

# LIBRARIES
set nldm [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    set found [glob -nocomplain $nldm/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${stamp}.lib*]
    if {[llength $found] != 1} {
      puts "TRUNK FAIL: expected one Liberty file for $family $vt $tag"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
foreach lib [glob $nldm/fakeregfile_*.lib] {
  read_liberty $lib
}
read_liberty $build/aesc_lane/views/aesc_lane_$corner.lib

# DESIGN
read_verilog $build/aesc_top/final.v
link_design aesc_top
read_sdc constraints/aesc_top.func.sdc
read_spef $build/aesc_top/final.spef
set_propagated_clock [all_clocks]
unset_timing_derate

# The arrivals are read from the timing graph, which property queries alone do not bring up to date.
report_tns > /dev/null

# STAGES
# For each lane pin, the drivers back to the clock port: cell delay from input to output, and the wire after
# the output up to the next stage's input.
set stages 0
foreach k {0 1 2 3 4 5 6 7} {
  set pin [get_pins -quiet "g_lane\[$k\].u_lane/clk"]
  if {![llength $pin]} {
    puts "TRUNK FAIL: no clock pin on lane $k"
    exit 1
  }
  set lines {}
  set load $pin
  while {1} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]
    set at_input [get_property $input arrival_max_rise]
    set at_output [get_property $driver arrival_max_rise]
    set at_load [get_property $load arrival_max_rise]
    lappend lines [format "trunk %s lane %d %-18s %-22s fanout %d cell %5.1f wire %5.1f at %5.1f" $corner $k \
      [get_full_name $cell] [get_property [get_lib_cells -of_objects $cell] name] $fanout \
      [expr {$at_output - $at_input}] [expr {$at_load - $at_output}] $at_load]
    incr stages
    set load $input
  }
  foreach line [lreverse $lines] {
    puts $line
  }
  puts [format "trunk %s lane %d pin %.1f ps" $corner $k [get_property $pin arrival_max_rise]]
}
if {$stages == 0} {
  puts "TRUNK FAIL: no trunk stage found"
  exit 1
}
puts "TRUNK DONE $corner"
