source flow/common.tcl
source flow/repair.tcl
source flow/hold.tcl
load_stage $level_dir/7_cts.odb
set ::clock_tree_built 1
read_constraints

# CLOCK SPACING RULE
if {!$::env(CLOCK_SPACING_RULE)} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "nets without the clock spacing rule: $cleared"
}

# LAYER CAPACITY
set top_level [[[[ord::get_db] getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  if {[[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] <= $top_level} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# GLOBAL ROUTE
# Any overflow stops the stage, and the congestion report shows where.
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $reports/8_grt_congestion.rpt

# TIMING REPAIR AND INCREMENTAL ROUTE
# Wire parasitics come from the routes now. Setup is repaired with scan held
# off, hold with it free, as after the tree. Where GRT_KEEP_BUFFERS is 1,
# the setup repair keeps the repeaters of the earlier stages. On top-pair-1
# it removed 134 buffers, among them the repeater halfway along a readout
# data net of 193 um, which then read 472 ps of slew and -248.4 ps of setup
# on its global route (-145.4 ps in the repair's own estimate).
set keep_buffers [expr {$::env(GRT_KEEP_BUFFERS) ? "-skip_buffer_removal" : ""}]

# The repair reads a net whose driver or load it changed from a placement
# estimate, which is short of the net's global route. On top-pair-1 the
# setup repair ended at -75.7 ps and the routes it left read -162.9 ps, on
# nets into resized gates. Where GRT_SECOND_REPAIR is 1, setup and hold
# are repaired once more on the new routes.
set reports_of_pass {8_grt_congestion_repaired.rpt 8_grt_congestion_second.rpt}
for {set pass 0} {$pass <= $::env(GRT_SECOND_REPAIR)} {incr pass} {
  estimate_parasitics -global_routing
  if {$pass == 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_passes 10 {*}$keep_buffers
  read_hold_constraints
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
  read_constraints

  global_route -start_incremental
  legalise
  global_route -end_incremental -congestion_report_file $reports/[lindex $reports_of_pass $pass]
}
check_placement -verbose
connect_supplies

# REPORTS
estimate_parasitics -global_routing
check_constraints
set file [open $reports/8_grt.txt w]
foreach corner {slow fast} {
  puts $file [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $file
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  > $reports/8_grt_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/8_grt_paths.txt
report_design_area

save_stage 8_grt
