set level $::env(LEVEL)
set mode $::env(MODE)
set views $::env(VIEWS)
set lane_views $::env(LANE_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {message} {
  global failures level mode
  puts "handoff $level $mode FAIL $message"
  incr failures
}

# ABSTRACTS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/lef/$macro.lef
}
read_lef $lane_views/aesc_lane.lef
if {$level eq "aesc_top"} {
  read_lef $views/aesc_top.lef
}
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "no abstract of $level"
} else {
  set pins [llength [$master getMTerms]]
  set blocked {}
  foreach obstruction [$master getObstructions] {
    lappend blocked [[$obstruction getTechLayer] getName]
  }
  puts "handoff $level $mode abstract pins $pins blocked layers [lsort -unique $blocked]"
}

# TIMING VIEWS
# Only the slow view times the netlist below. The others are read to show that they parse.
set nldm $platform/lib/NLDM
foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [glob $nldm/asap7sc7p5t_${family}_${vt}_SS_nldm_${stamp}.lib*] 0]
  }
}
foreach macro {fakeregfile_64x64 fakeregfile_32x46} {
  read_liberty $nldm/$macro.lib
}
if {$level eq "aesc_top"} {
  read_liberty $lane_views/aesc_lane_ss.lib
}

# NETLIST AND CONSTRAINTS
read_verilog $views/$level.v
link_design $level

# Where the constraints hold scan_en at 1, as the lane's do in shift, OpenSTA passes no clock through an ICG
# whose test enable is held at 1, and every register file's read registers would show as unconstrained.
# There only the reading of the constraints is checked, and sign-off times those registers.
set file [open $views/$level.$mode.sdc]
set constraints [read $file]
close $file
sta::redirect_string_begin
read_sdc $views/$level.$mode.sdc
if {![regexp -line {^set_case_analysis 1 \[get_ports \{scan_en\}\]$} $constraints]} {
  check_setup -verbose
}
set text [string trim [sta::redirect_string_end]]

# An input whose path is bounded by set_max_delay, such as the asynchronous reset, has no input delay, and
# only such an input may lack one.
set bounded {}
foreach {match port} [regexp -all -inline {set_max_delay[^\n]*\n\s*-from \[get_ports \{([^\}]+)\}\]} $constraints] {
  lappend bounded $port
}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ input ports? missing set_input_delay\.$} $line]} {
    set section missing_delay
    continue
  }
  if {$section eq "missing_delay" && [regexp {^\s+(\S+)$} $line -> port]} {
    if {$port ni $bounded} {
      fail "constraints: input $port has neither an input delay nor a set_max_delay bound"
    }
    continue
  }
  set section ""
  if {[string trim $line] ne ""} {
    fail "constraints: $line"
  }
}
if {[llength $bounded]} {
  puts "handoff $level $mode inputs bounded by set_max_delay instead of a budget: [lsort -unique $bounded]"
}
puts "handoff $level $mode constraints read on [llength [get_cells *]] cells"

foreach corner {ss ff tt} {
  set file $views/${level}_$corner.lib
  sta::redirect_string_begin
  set status [catch {read_liberty $file} message]
  set text [string trim [sta::redirect_string_end]]
  if {$status || ![llength [get_lib_cells -quiet ${level}_$corner/$level]]} {
    fail "timing view $file does not read: $message $text"
  }
}

if {$failures} {
  puts "HANDOFF FAIL $level $mode failures $failures"
  exit 1
}
puts "HANDOFF PASS $level $mode"
