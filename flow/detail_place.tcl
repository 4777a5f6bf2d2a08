source flow/common.tcl
source flow/repair.tcl
source flow/port_registers.tcl
source flow/report.tcl
load_stage $level_dir/5_gpl.odb
read_constraints

# PORT REGISTERS AND LEGALISATION
estimate_parasitics -placement
if {$::env(PULL_PORT_REGISTERS)} {
  pull_port_registers
}
legalise

# Legalisation moves cells off the wires that global placement buffered, so
# slew and long wires are repaired again before setup.
repair_electrical
legalise
# SETUP REPAIR
repair_setup
legalise
optimize_mirroring

# CHECKS
check_placement -verbose
puts "macros checked: [check_macros]"
connect_supplies
check_constraints

check_slvt [report_stage 6_dpl]
save_stage 6_dpl
write_def $level_dir/6_dpl.def
write_verilog $level_dir/6_dpl.v
