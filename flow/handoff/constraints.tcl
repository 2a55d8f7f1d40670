set level $::env(LEVEL)
set mode $::env(MODE)
set output $::env(OUTPUT)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# The families and date stamps are the platform's, as the flat timing check reads them.
define_corners ss ff
foreach corner {ss ff} {
  set tag [dict get {ss SS ff FF} $corner]
  foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach vt {LVT RVT SLVT} {
      set found [glob -nocomplain $nldm/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${stamp}.lib*]
      if {[llength $found] != 1} {
        error "handoff: expected one Liberty file for $family $vt $tag, found [llength $found]"
      }
      read_liberty -corner $corner [lindex $found 0]
    }
  }
  foreach macro {fakeregfile_64x64 fakeregfile_32x46} {
    read_liberty -corner $corner $nldm/$macro.lib
  }
  if {$level eq "aesc_top"} {
    read_liberty -corner $corner $::env(LANE_VIEWS)/aesc_lane_$corner.lib
  }
}

# LAYOUT
read_db $::env(ODB)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF)
}

# CONSTRAINTS
# The mode's file is read from the repository's root, where it finds the level's common file.
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# Each clock's reference register and the mean arrival it stands for
set notes {}
foreach reference [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $reference ,] clock pin
  set means {}
  foreach corner {ss ff} {
    lappend means [format "%.1f" [mean_clock_arrival $clock $corner]]
  }
  puts [format "handoff %s %s reference %s %s mean ss %s ff %s" $level $mode $clock $pin {*}$means]
  lappend notes [list $clock $pin {*}$means]
}
if {![llength $notes]} {
  error "handoff: the constraints set no budget against a mean clock arrival"
}

write_sdc -no_timestamp -digits 3 $output.body
set body [open $output.body]
set text [read $body]
close $body
file delete $output.body
foreach {pattern meaning} {{create_clock } "no clock" {-reference_pin } "no budget against a register"} {
  if {[string first $pattern $text] < 0} {
    error "handoff: the written constraints have $meaning"
  }
}
if {[regexp -line {^\s*source } $text]} {
  error "handoff: the written constraints still source a file"
}

# HEADER
set file [open $output.part w]
puts $file "# $level, mode $mode, written by flow/handoff/constraints.tcl from constraints/$level.$mode.sdc"
puts $file "# on the routed database with its extraction. Times are in ps and loads in fF."
puts $file "#"
puts $file "# Port budgets count from the mean clock arrival at the level's own registers (macros left out). Each"
puts $file "# set_input_delay and set_output_delay names the register nearest that mean at SS and FF as its"
puts $file "# -reference_pin. Logic outside the block must be clocked to that arrival:"
foreach note $notes {
  lassign $note clock pin ss ff
  puts $file "#   $clock: $pin, mean $ss ps at SS and $ff ps at FF from the clock's source"
}

# The register file views are read once a corner, so their derates come twice.
set written {}
foreach line [split [string trimright $text \n] \n] {
  if {[string match set_timing_derate* $line] && $line in $written} {
    continue
  }
  lappend written $line
  puts $file $line
}
close $file
file rename -force $output.part $output
