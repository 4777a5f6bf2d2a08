# CORE CLOCK
# The flow times the judging period of 892.9 ps by setting PERIOD.
if {[info exists ::PERIOD]} {
  set period $::PERIOD
} elseif {[info exists ::env(PERIOD)]} {
  set period $::env(PERIOD)
} else {
  set period 925.9
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27.8 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM has a typical view only, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# TEST CONTROLS
# Scan shift and test mode are off in functional operation. The flow leaves
# them free (FLOW_SCAN_FREE) so that shift paths take part in hold repair.
if {![info exists ::env(FLOW_SCAN_FREE)] || !$::env(FLOW_SCAN_FREE)} {
  # scan_en is held low in the functional mode
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is held low in the functional mode
  set_case_analysis 0 [get_ports test_mode]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every input and output is registered within 15% of the period of its pin,
# so the top takes the other 85%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set top_share [expr {0.85 * $period}]
# The slice registers stand beside the queue pins, so the queue write needs
# little of the period outside. Its wider share inside leaves room for hold
# buffers behind the pins. A read request crosses the spine in one cycle and
# gives up a little less.
set queue_share [expr {0.70 * $period}]
set request_share [expr {0.80 * $period}]
# The request leaves a register of the top's read stage and crosses the
# spine through its repeaters before it reaches any bank, so it arrives at
# least 5% of the period after the top's clock edge. The bank counts its hold
# from there: with 0, the input registers needed about 39 ps of delay at FF
# where setup left room for only about 30 ps of it at SS (the clock derates
# on the bank's insertion delay cost both checks), and hold repair stopped
# with the misses standing. The top times the rest of the hold against the
# bank's view, and flat timing times the path whole.
set request_min [expr {0.05 * $period}]
# The queue write leaves the slice registers beside the bank's pins, through
# their clock-to-output and a pin driver, so it arrives at least 2% of the
# period after the bank registers' mean. With 0, its input paths carried
# three or four hold buffers each and kept 6 to 30 ps of setup at SS,
# against hold at FF that each route moved by a few picoseconds: three ECO
# builds of the bank ended 0.2 to 2.5 ps short at FF (bank-depth-4 to
# bank-depth-6). At the top's tree stage of top-reset-4 (placement
# estimates, early derates) the earliest queue write reached a bank 38.1 ps
# after the bank registers' early mean. The top times the rest of the hold
# against the bank's view, and flat timing times the path whole.
set queue_min [expr {0.02 * $period}]

# queue write and credit return
set_input_delay {*}$outside -max $queue_share [get_ports {qin_valid[*] qin_data[*]}]
set_input_delay {*}$outside -min $queue_min [get_ports {qin_valid[*] qin_data[*]}]
set_output_delay {*}$outside -max $top_share [get_ports qcr_valid]
set_output_delay {*}$outside -min 0 [get_ports qcr_valid]

# read request and response
set_input_delay {*}$outside -max $request_share [get_ports {rdq_valid rdq_addr[*] rdq_lane rdq_marker rdq_epoch}]
set_input_delay {*}$outside -min $request_min [get_ports {rdq_valid rdq_addr[*] rdq_lane rdq_marker rdq_epoch}]
set_output_delay {*}$outside -max $top_share [get_ports {rsp_valid rsp_lane rsp_data[*] rsp_starved}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_valid rsp_lane rsp_data[*] rsp_starved}]

# clear status
set_output_delay {*}$outside -max $top_share [get_ports {rcy_done rcy_busy}]
set_output_delay {*}$outside -min 0 [get_ports {rcy_done rcy_busy}]

# reset
# The reset leaves a register of the top's reset stage and is timed like the
# queue write.
set_input_delay {*}$outside -max $queue_share [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# scan
# scan_en and test_mode are static controls, which the top distributes
# within half a period. A chain runs from one bank's scan_out straight to
# the next bank's scan_in across the channel between them, so the top needs
# half a period there too and the bank keeps the other half.
set half_period [expr {0.5 * $period}]
set_input_delay {*}$outside -max $half_period [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $half_period [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
