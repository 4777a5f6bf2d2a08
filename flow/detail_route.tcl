source flow/common.tcl
load_stage $level_dir/8_grt.odb

if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# DETAILED ROUTE
set_thread_count $::env(THREADS)
# The routing layers come from set_routing_layers in the session setup.
# The violations are written after every iteration, so that a run which
# does not converge shows where its violations lie.
detailed_route -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 \
  -output_drc $reports/9_drt_violations.rpt \
  -drc_report_iter_step 1

# CHECKS
# The technology has no antenna rules, but the check runs so that a change of
# technology cannot pass unseen.
check_antennas -report_file $reports/9_drt_antennas.txt
set violations 0
if {[file exists $reports/9_drt_violations.rpt]} {
  set file [open $reports/9_drt_violations.rpt r]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "router violations: $violations"
# A first pass may be cut short (ROUTE_ITERATIONS) and keep its
# violations for sign-off to list (ROUTE_VIOLATIONS_ALLOWED).
if {$violations > $::env(ROUTE_VIOLATIONS_ALLOWED)} {
  error "$violations routing violations remain, see $reports/9_drt_violations.rpt"
}

save_stage 9_drt
