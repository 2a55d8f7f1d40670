# Writes the lane's abstract and its timing view at one corner, in a session of its own: with several
# corners loaded, every view gets the slow clock-to-output and hides hold at the top.

set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {ss SS ff FF tt TT} $corner]
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_${tag}_nldm_*.lib*]] {
  read_liberty $lib
}
foreach lib [glob $platform/lib/NLDM/fakeregfile_*.lib] {
  read_liberty $lib
}
read_db $::env(ODB)
source $platform/setRC.tcl
set timing_views 1
read_sdc $::env(AESC_SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
} elseif {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# The timing model would carry the source latency into every arc.
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS)
set view $::env(VIEWS)/aesc_lane_$corner.lib
write_timing_model -library_name aesc_lane_$corner $view

# The model carries no transition limit on its pins, so the top would leave slow edges on the lane's inputs.
# The cells' own limit of 320 ps goes on every input and, as the library default, on the outputs.
set file [open $view]
set text [read $file]
close $file
if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp -indices {library \([^)]*\) \{\n} $text header]} {
  error "write_views: $view has no library header in ps"
}
set text [string replace $text [lindex $header 1] [lindex $header 1] "\n  default_max_transition : 320;\n"]
if {[regsub -all {(\n(\s*)direction : input;\n)} $text "\\1\\2max_transition : 320;\n" text] == 0} {
  error "write_views: $view has no input pin"
}
set file [open $view w]
puts -nonewline $file $text
close $file
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/aesc_lane.lef

  # The bloated blockages stop at the outermost rows and leave strips along the north and south edges open
  # on M1 to M6, where the top's router would run wires it cannot finish. Every blockage takes the outline.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set file [open $::env(VIEWS)/aesc_lane.lef]
  set text [read $file]
  close $file
  set start [string first "  OBS" $text]
  if {$start < 0} {
    error "write_views: the abstract has no OBS section"
  }
  set obs [regsub -all {RECT\s+[-0-9. ]+;} [string range $text $start end] $outline]

  # M6 over the strip next to the spine holds only the supply straps, which are pins, so the top may route
  # there.
  if {[info exists ::env(TOP_M6_STRIP)]} {
    set strip [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu + $::env(TOP_M6_STRIP)}] \
      [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set obs [regsub {(\n\s*LAYER M6 ;\n\s*)RECT[^\n]*} $obs "\\1$strip"]
  }
  set file [open $::env(VIEWS)/aesc_lane.lef w]
  puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$obs"
  close $file
}
