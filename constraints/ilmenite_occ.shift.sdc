# CLOCKS
# Every clock shifts at 100 MHz.
set period 10000
foreach clock {core_clk cam_clk reg_clk} {
  create_clock -name $clock -period $period [get_ports $clock]
  set_clock_uncertainty -setup 300.0 [get_clocks $clock]
  set_clock_uncertainty -hold 8.0 [get_clocks $clock]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# A bank view has one arc for each output, written with the bank's late
# derate, and the late derate here is applied to it again. Its early use
# takes 0.95 of the nominal delay, as flat timing does, so hold from a bank
# is not read about 25 ps later than it is.
set_timing_derate -early [expr {0.95 / 1.05}] -cell_delay [get_cells u_bank_*]

# TEST CONTROLS
# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# test_mode is held high in every test mode
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# PORT BUDGETS
# The functional shares hold at the shift period as well.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {upd_tvalid upd_tdata[*] upd_tkeep[*] upd_tuser rdq_tvalid rdq_tdata[*] rdo_tready}]
set core_outputs [get_ports {upd_tready rdq_tready rdo_tvalid rdo_tdata[*] rdo_tuser[*]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.50 * $period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set reg_outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max [expr {0.40 * $period}] $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max [expr {0.50 * $period}] $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

set cam_outside [at_mean_arrival cam_clk]
set_input_delay {*}$cam_outside -max [expr {0.45 * $period}] [get_ports {cam_in_valid cam_in_data[*]}]
set_input_delay {*}$cam_outside -min 0 [get_ports {cam_in_valid cam_in_data[*]}]
set_output_delay {*}$cam_outside -max [expr {0.45 * $period}] [get_ports {cam_out_valid cam_out_data[*]}]
set_output_delay {*}$cam_outside -min 0 [get_ports {cam_out_valid cam_out_data[*]}]

# SCAN
# Chains 0 to 3 shift on core_clk, chain 4 on cam_clk and chain 5 on
# reg_clk.
foreach {clock chains} {core_clk {0 1 2 3} cam_clk 4 reg_clk 5} {
  set outside [at_mean_arrival $clock]
  foreach scan_chain $chains {
    set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports "scan_in\[$scan_chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$scan_chain\]"]
    set_output_delay {*}$outside -max [expr {0.50 * $period}] [get_ports "scan_out\[$scan_chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$scan_chain\]"]
  }
}

# RESETS
# Each reset is asynchronous to every clock. test_mode bypasses the
# synchronizers, so the port reaches its domain's registers directly, and
# that path is bounded to one shift period with no hold check.
foreach {port clock} {core_rst_n core_clk cam_rst_n cam_clk reg_rst_n reg_clk} {
  set_input_delay -clock $clock 0 [get_ports $port]
  set_max_delay -ignore_clock_latency $period -from [get_ports $port]
  set_false_path -hold -from [get_ports $port]
}

# REGISTER PORT CROSSING
# The same exceptions as in the functional mode, for the same reason: the
# request and acknowledge cross through two-stage synchronizers and the
# address, data and read data buses are held while they are sampled. In
# this mode no chain crosses between clocks, since each chain is stitched
# within one clock domain, and the synchronizer stages are in no chain, so
# nothing captured across the crossing while shifting is shifted out.
# Without these lines the mode timed the crossing as a synchronous path and
# read a hold miss of 759 ps at the synchronizers' first stages
# (top-route-1).
set_max_delay -ignore_clock_latency $period -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
