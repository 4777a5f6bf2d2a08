source flow/common.tcl

# One corner is loaded in each session, because a session with several
# gives every view the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set libs [string toupper $corner]_LIBS
set macro_libs [string toupper $corner]_MACRO_LIBS
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env($libs) $::env($macro_libs)] {
  read_liberty $lib
}
# The routed views come from the final database and its extracted
# parasitics. Early views (VIEW_STAGE=8_grt) come from the global route
# with parasitics estimated from placement, for a top that builds its tree
# while the bank is still being routed; they carry no LEF.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
read_db $level_dir/$stage.odb
set_flow_options
if {$stage eq "final"} {
  read_spef $level_dir/final.spef
  set view_dir $level_dir/views
} else {
  set view_dir $level_dir/views_$stage
}

# The clock port's driving cell would be counted into every arc of the
# model, so the view is written from the SDC without set_driving_cell.
file mkdir $view_dir
set file [open [lindex $::env(SDC_FILES) 0] r]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set sdc $view_dir/$design.views.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
set ::env(SDC_FILES) $sdc
set ::clock_tree_built 1
read_constraints
if {$stage ne "final"} {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "slow" && $stage eq "final"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
