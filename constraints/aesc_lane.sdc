# CLOCK
if {![info exists clock_period]} {
  set clock_period 1000
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The top's trunk reaches the lane's clock pins 368 to 383 ps after its own clock port at SS (doc/plan.rst,
# "Clock arrivals"). It cancels in the lane's own checks, which count from the mean register arrival.
set_clock_latency -source 375 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file views are typical only, so they carry a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# MODE
# Shift holds scan_en high and function holds it low. The flow reads this file without either, so that
# the shift paths behind the clock gates are timed and repaired too.
if {[info exists scan_enable]} {
  set_case_analysis $scan_enable [get_ports scan_en]
}

# DRIVERS AND LOADS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
# The lane's timing views are written without the driving cell, which would be counted into every arc.
if {![info exists timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 $outputs

# SPINE INTERFACE
# Every input is captured by a boundary flop and every output leaves one. The budgets cover what the top
# takes of each crossing in place, counted from the lane's mean register arrival, with the 5% derate
# (doc/plan.rst, "Partition budgets"): an input arrives at most 600 ps after it and at least 20 ps before it,
# an output may leave up to 300 ps before the next edge (500 ps for the scan outputs, which run to the top's
# ports) and must hold 20 ps less than alone. Flat timing measures each lane instance against them. A window
# of 700 ps and -45 ps left the boundary flops' repair 6 ps short of both setup and hold.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min -20 $inputs
set_output_delay {*}$outside -max 300 $outputs
set_output_delay {*}$outside -min -20 $outputs
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
# In shift the top gives the tester 40% of the shift period at its own scan ports, and its wires between those
# ports and the lane take up to 0.4 ns more at SS (flat timing, build trees-1). The scan ports therefore have
# 45% of the period each way in shift; in function they keep the budgets above.
if {[info exists scan_enable] && $scan_enable} {
  set scan_share [expr {0.45 * $clock_period}]
  set_input_delay {*}$outside -max $scan_share [get_ports scan_in*]
  set_output_delay {*}$outside -max $scan_share [get_ports scan_out*]
}
# scan_en comes from the top's scan_en port through the spine's buffers, not from a top register, and changes
# only with the shift clock, which the top's sign-off times it against. The lane keeps its earlier 0 and 250 ps
# for it: the data inputs' 700 ps left its fanout to 5,322 scan flops 70 ps short in the flow, which times the
# shift paths without case analysis.
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 250 [get_ports scan_en]
