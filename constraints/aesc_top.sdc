# CLOCKS
if {![info exists clock_period]} {
  set clock_period 1000
}
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Function holds scan_en low. Shift leaves it free, so that its paths to the scan flops and the lanes are
# timed against the 10 ns shift clock, the period that the flow's multicycle on scan_en assumes.
if {[info exists scan_enable] && !$scan_enable} {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
source /opt/signoff/sdc.tcl

# LLR INPUT
set core_side [at_mean_arrival clk]
set llr_inputs [get_ports {llr_valid llr_last llr_data[*]}]
set_input_delay {*}$core_side -max 500 $llr_inputs
set_input_delay {*}$core_side -min 0 $llr_inputs
set_output_delay {*}$core_side -max 500 [get_ports llr_ready]
set_output_delay {*}$core_side -min 0 [get_ports llr_ready]

# DECODED OUTPUT
set dec_outputs [get_ports {dec_valid dec_last dec_data[*] dec_crc_ok dec_metric[*]}]
set_input_delay {*}$core_side -max 400 [get_ports dec_ready]
set_input_delay {*}$core_side -min 0 [get_ports dec_ready]
set_output_delay {*}$core_side -max 400 $dec_outputs
set_output_delay {*}$core_side -min 0 $dec_outputs

# SCAN
# In shift mode the tester drives scan_in and scan_en and samples scan_out with 40% of the shift period
# each way. In function it neither drives nor samples them, and they keep 10% of the core period outside,
# so that no port goes untimed. The flow reads neither mode and times at the core period, where function's
# 10% is the tighter budget (40% there had the ECO repair scan_out paths 140 ps beyond sign-off's need).
if {[info exists scan_enable] && $scan_enable} {
  set scan_budget [expr {0.4 * $clock_period}]
} else {
  set scan_budget [expr {0.1 * $clock_period}]
}
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_side -max $scan_budget $scan_inputs
set_input_delay {*}$core_side -min 0 $scan_inputs
set_output_delay {*}$core_side -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {scan_out[*]}]

# REGISTER PORT
set register_side [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_side -max 2000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 2000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# CORE RESET
# rst_n is asserted asynchronously and released through the two-flop reset synchronizer. Its path is
# bounded to one core period so that the assertion reaches every synchronizer flop within a cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n also resets the core side's copy of the handshake through its own two-flop synchronizer. Its
# assertion there is asynchronous: the port's 2 ns outside plus one core period inside bound it.
set_max_delay 3000 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_clocks clk]

# REGISTER PORT CROSSINGS
# Requests and acknowledges cross through two-flop synchronizers, and the bundled address, data and read
# data are held stable from the start of a transfer until the other side has seen its synchronized
# request or acknowledge, two destination cycles later. One core period bounds every crossing path,
# so the bundle settles before the synchronized strobe that samples it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
