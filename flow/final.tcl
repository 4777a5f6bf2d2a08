source flow/common.tcl
source flow/repair.tcl
source flow/report.tcl
load_stage $level_dir/9_eco.odb

# SLVT SHARE
# The ECO rounds resize and add cells after the tree stage's check, so the
# share is checked again on the database that they leave. It is counted
# before fill, as at placement and the tree stage.
check_slvt [report_stage final_eco]

# FILL
# Placement blockages are removed first, so that every row is filled and
# each n-well reaches a tap.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set_placement_padding -global -left 0 -right 0
filler_placement $::env(FILL_CELLS)
check_placement -verbose
connect_supplies

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage final
write_def $level_dir/final.def
write_verilog $level_dir/final.v

# EXTRACTION
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/final.spef

# Each corner reads the file itself; with one read for both, the fast corner
# keeps stale parasitics.
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/final.spef
}

# CHECKS
check_antennas -report_file $reports/final_antennas.txt
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING BY CORNER, FUNCTIONAL MODE
# The shift mode is timed by sign-off only. OpenSTA has no command that
# clears a read SDC, and reading the shift SDC over the functional one in
# this session mixed the two (a shift setup WNS of -8,981 ps in
# bank-route-8, where a session with only the shift SDC read none).
set ::clock_tree_built 1
set file [open $reports/final.txt w]
read_constraints
foreach corner {slow fast} {
  puts $file [format "func %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  > $reports/final_func_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/final_func_paths.txt
close $file
report_clock_skew -setup > $reports/final_clock.txt
report_clock_skew -hold >> $reports/final_clock.txt
report_clock_latency >> $reports/final_clock.txt

# The top levels its bank clock pins by these figures (BANK_CLOCK_REPORT).
# They have a file of their own, so that a change elsewhere in the clock
# reports does not rebuild the top's tree.
set file [open $reports/final_clock_arrival.txt w]
foreach corner {slow fast} {
  puts $file [format "mean register clock arrival at %s: %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
}
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area

set file [open $reports/final.txt r]
puts [read $file]
close $file
