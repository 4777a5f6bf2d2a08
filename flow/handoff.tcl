source flow/common.tcl

# One mode a session, since a read SDC cannot be cleared.
set mode $::env(HANDOFF_MODE)
load_stage $level_dir/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/final.spef
}
if {$mode eq "shift"} {
  set ::env(SDC_FILES) $::env(SHIFT_SDC)
}
set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_DIR)/$design.$mode.sdc
