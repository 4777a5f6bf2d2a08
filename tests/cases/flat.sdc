# CORE CLOCK
create_clock -name core_clk -period 925.9 [get_ports core_clk]
set_clock_uncertainty -setup 27.8 [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {core_clk data_in}]
set_load 10 [all_outputs]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 370.4 [get_ports data_in]
# data_in has no hold buffer inside, so the sender holds it 60 ps.
set_input_delay {*}$outside -min 60.0 [get_ports data_in]
set_output_delay {*}$outside -max 463.0 [get_ports data_out]
set_output_delay {*}$outside -min 0 [get_ports data_out]
