# CLOCKS
# The flow judges placement at 892.9 ps by setting PERIOD.
if {[info exists ::PERIOD]} {
  set period $::PERIOD
} elseif {[info exists ::env(PERIOD)]} {
  set period $::env(PERIOD)
} else {
  set period 925.9
}
set cam_period 1000
set reg_period 10000

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27.8 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

create_clock -name cam_clk -period $cam_period [get_ports cam_clk]
set_clock_uncertainty -setup 30.0 [get_clocks cam_clk]
set_clock_uncertainty -hold 8.0 [get_clocks cam_clk]

create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 300.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 8.0 [get_clocks reg_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# A bank view has one arc for each output, written with the bank's late
# derate, and the late derate here is applied to it again. Its early use
# takes 0.95 of the nominal delay, as flat timing does, so hold from a bank
# is not read about 25 ps later than it is.
set_timing_derate -early [expr {0.95 / 1.05}] -cell_delay [get_cells u_bank_*]

# TEST CONTROLS
# The flow leaves them free (FLOW_SCAN_FREE) so that shift paths take part
# in hold repair.
if {![info exists ::env(FLOW_SCAN_FREE)] || !$::env(FLOW_SCAN_FREE)} {
  # scan_en is held low in the functional mode
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is held low in the functional mode
  set_case_analysis 0 [get_ports test_mode]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# UPDATE STREAM AND READOUT
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {upd_tvalid upd_tdata[*] upd_tkeep[*] upd_tuser rdq_tvalid rdq_tdata[*] rdo_tready}]
set core_outputs [get_ports {upd_tready rdq_tready rdo_tvalid rdo_tdata[*] rdo_tuser[*]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# REGISTER PORT
set reg_outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max [expr {0.40 * $reg_period}] $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max [expr {0.50 * $reg_period}] $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# CAMERA FEATURE BUS
set cam_outside [at_mean_arrival cam_clk]
set_input_delay {*}$cam_outside -max [expr {0.45 * $cam_period}] [get_ports {cam_in_valid cam_in_data[*]}]
set_input_delay {*}$cam_outside -min 0 [get_ports {cam_in_valid cam_in_data[*]}]
set_output_delay {*}$cam_outside -max [expr {0.45 * $cam_period}] [get_ports {cam_out_valid cam_out_data[*]}]
set_output_delay {*}$cam_outside -min 0 [get_ports {cam_out_valid cam_out_data[*]}]

# SCAN
# Chains 0 to 3 shift on core_clk, chain 4 on cam_clk and chain 5 on
# reg_clk. Their ports keep half a period outside in this mode too.
foreach {clock chains chain_period} [list core_clk {0 1 2 3} $period cam_clk 4 $cam_period reg_clk 5 $reg_period] {
  set outside [at_mean_arrival $clock]
  foreach scan_chain $chains {
    set_input_delay {*}$outside -max [expr {0.50 * $chain_period}] [get_ports "scan_in\[$scan_chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$scan_chain\]"]
    set_output_delay {*}$outside -max [expr {0.50 * $chain_period}] [get_ports "scan_out\[$scan_chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$scan_chain\]"]
  }
}

# RESETS
# Each reset is asserted asynchronously and released through its domain's
# synchronizer. The port is referred to its own clock only so that it is
# constrained. Its path to the synchronizer and, in test mode, past it is
# bounded to one period of its domain, and hold does not apply because
# the synchronizer takes the release.
foreach {port clock bound} [list core_rst_n core_clk $period cam_rst_n cam_clk $cam_period reg_rst_n reg_clk $reg_period] {
  set_input_delay -clock $clock 0 [get_ports $port]
  set_max_delay -ignore_clock_latency $bound -from [get_ports $port]
  set_false_path -hold -from [get_ports $port]
}

# READY GATES
# upd_tready and rdq_tready are their ready registers gated by the core
# reset synchronizer's output, so that they fall with core_rst_n through the
# synchronizer's clear, an arc that the timer does not trace, so the fall
# is not timed. The synchronizer's release never
# reaches the ports: both ready registers are 0 when it releases and stay 0
# until the banks' initial clear, at least 256 cycles later, which the
# testbench checks after every core reset. Its clocked path to the two
# ports is therefore false.
set_false_path -from [get_cells {u_core_reset.u_sync.sync_stage?1?*}] -to [get_ports {upd_tready rdq_tready}]

# REGISTER PORT CROSSING
# The request and acknowledge each cross through a two-stage synchronizer.
# Address, write data and we are held by the reg_clk side from before the
# request until the acknowledge is seen, and the read data is held from
# before the acknowledge until the request falls, so both buses are stable
# for at least two cycles of the capturing clock when they are sampled.
# Every path between the two clocks is bounded to one core period, which
# keeps the buses settled before the synchronized handshake arrives. Hold
# is not a concern across the crossing because the buses are held.
set_max_delay -ignore_clock_latency $period -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
