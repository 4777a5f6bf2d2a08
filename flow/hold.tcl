# HOLD CONSTRAINTS
# Hold is repaired with scan_en and test_mode free, so that shift paths are
# timed as well as functional ones. The two are static controls: sign-off
# holds them by case analysis in every mode (constraints, TEST CONTROLS),
# and neither changes while the clock runs, so their own paths to the scan
# enables and clock gates are no timing paths. Without this exception hold
# repair met scan enable pins whose setup missed by 500 ps with the two
# free, and stopped after two buffers with 885 endpoints left (bank tree of
# bank-clock-3). The constraints are read at the global level, since read
# from a procedure they stopped a run with a Tcl parse error.
proc read_hold_constraints {} {
  uplevel #0 {
    unset_case_analysis [get_ports {scan_en test_mode}]
    read_constraints 1
    set_false_path -from [get_ports {scan_en test_mode}]
  }
}
