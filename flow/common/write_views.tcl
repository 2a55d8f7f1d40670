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
estimate_parasitics -placement

# The timing model would carry the source latency into every arc.
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS)
write_timing_model -library_name aesc_lane_$corner $::env(VIEWS)/aesc_lane_$corner.lib
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/aesc_lane.lef
}
