source flow/common.tcl
load_stage $level_dir/3_scan.odb

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
source flow/$design/pdn.tcl
pdngen

# Every supply net must reach the grid, and every supply pin must be on one.
connect_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 4_pdn
