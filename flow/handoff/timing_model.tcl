set corner $::env(CORNER)
set output $::env(OUTPUT)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {ss SS ff FF tt TT} $corner]

# LIBRARIES
# One corner a session, because with several corners loaded the fast view gets the slow corner's delays.
foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    set found [glob -nocomplain $nldm/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${stamp}.lib*]
    if {[llength $found] != 1} {
      error "handoff: expected one Liberty file for $family $vt $tag, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $nldm/$macro.lib
}
read_liberty $::env(LANE_VIEWS)/aesc_lane_$corner.lib

# LAYOUT
read_db $::env(ODB)
read_spef $::env(SPEF)

# CONSTRAINTS
# The model would count the driving cell of the clock port into every arc, so the top's constraints are
# read without their set_driving_cell.
set file [open constraints/aesc_top.sdc]
set text [read $file]
close $file
set drivers [regexp -all -line -inline {^set_driving_cell .*$} $text]
if {![llength $drivers]} {
  error "handoff: constraints/aesc_top.sdc has no set_driving_cell to leave out"
}
regsub -all -line {^set_driving_cell .*$} $text "" text
set model_sdc $::env(WORK)/aesc_top_model_$corner.sdc
set file [open $model_sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name aesc_top_$corner $output.part

# CHECK
# The view must hold the cell with a pin for every port of the block, and timing arcs.
set file [open $output.part]
set text [read $file]
close $file
set pins [llength [regexp -all -inline {\n\s*pin\s*\(} $text]]
set arcs [llength [regexp -all -inline {\n\s*timing\s*\(\s*\)} $text]]
set ports [llength [get_ports *]]
puts "handoff aesc_top $corner model pins $pins ports $ports arcs $arcs"
if {![regexp {\n\s*cell\s*\(\s*"?aesc_top"?\s*\)} $text]} {
  error "handoff: $output.part has no cell aesc_top"
}
if {$pins != $ports || $arcs == 0} {
  error "handoff: the view has $pins pins for $ports ports and $arcs timing arcs"
}
file rename -force $output.part $output

# CLOCK PORTS
# Slews at the clock ports once the constraints' driving cells are set again
foreach line $drivers {
  eval $line
}
foreach port {clk reg_clk} {
  set pin [sta::get_port_pin [get_ports $port]]
  puts [format "handoff aesc_top %s port %s slew rise %.1f fall %.1f" $corner $port \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}
