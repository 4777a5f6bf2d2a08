source flow/common.tcl

read_libraries
read_verilog $level_dir/1_synth.v
link_design $design
set_flow_options

read_constraints
check_constraints

# Synthesis buffers go, because repair places its own once cells have a place.
remove_buffers

source flow/$design/floorplan.tcl
source flow/$design/macros.tcl
puts "macros placed: [check_macros]"
source flow/$design/pins.tcl
source flow/$design/taps.tcl
connect_supplies

report_design_area
save_stage 2_floorplan
