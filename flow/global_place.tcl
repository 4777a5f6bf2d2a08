source flow/common.tcl
source flow/scan_stitch.tcl
# A level with chains through its macros stitches them its own way.
if {[file exists flow/$design/scan.tcl]} {
  source flow/$design/scan.tcl
}
source flow/repair.tcl
source flow/report.tcl
load_stage $level_dir/4_pdn.odb

# CHECKS
# Endpoints are checked once the chains are stitched, since an unstitched
# scan input is an unconstrained endpoint.
read_constraints
puts "macros checked: [check_macros]"
connect_supplies

# PORT BUFFERS
# Every port that switches gets a buffer of its own, which the placer draws
# to the pin, so that no register's internal loads hang on a port path.
buffer_ports -inputs -outputs

# LEVEL SETTINGS
# Regions, groups and layer settings of the level, where it has them.
if {[file exists flow/$design/place.tcl]} {
  source flow/$design/place.tcl
}

# GLOBAL PLACEMENT
# The timing-driven placer weights the nets of the worst paths by their
# slack at each overflow point ("Timing-driven placement and repeater
# insertion", The art of trade-off: weighted wirelength, and The iterative
# dance of optimisation). Its virtual repair buffers long nets before their
# slack is read.
set routability {}
if {[info exists ::env(ROUTABILITY_DRIVEN)] && $::env(ROUTABILITY_DRIVEN)} {
  set routability -routability_driven
  if {[info exists ::env(ROUTABILITY_OPTIONS)]} {
    lappend routability {*}$::env(ROUTABILITY_OPTIONS)
  }
}
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PADDING) -pad_right $::env(CELL_PADDING) \
  -timing_driven_net_reweight_overflow $::env(REWEIGHT_OVERFLOW) \
  -timing_driven_net_weight_max $::env(NET_WEIGHT_MAX) \
  -timing_driven_nets_percentage $::env(CRITICAL_NETS_PERCENT)

# Cells that the level held in place are legalised with the rest.
if {[info exists held_cells]} {
  foreach inst $held_cells {
    $inst setPlacementStatus PLACED
  }
}

# SCAN CHAINS
stitch_chains
check_constraints

# REPEATERS
repair_electrical
puts "macros checked: [check_macros]"

report_stage 5_gpl
save_stage 5_gpl
