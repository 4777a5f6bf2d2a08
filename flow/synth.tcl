yosys -import

set design $::env(DESIGN)
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

# LIBRARIES
foreach lib $::env(MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design]
foreach cell $::env(MACRO_CELLS) {
  lappend slang_args --blackboxed-module $cell
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

# MACRO PARAMETERS
# A blackboxed macro keeps the parameters of its RTL instance, which its
# Liberty view has not and the timer rejects. They are dropped by name.
foreach cell $::env(MACRO_CELLS) {
  set dump $::env(LEVEL_DIR)/$cell.dump.il
  tee -q -o $dump dump t:$cell
  set file [open $dump]
  set text [read $file]
  close $file
  file delete $dump
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $text] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$cell
  }
}

hierarchy -check -top $design

# GENERIC SYNTHESIS
synth -top $design -flatten
opt -purge

# Register cells are named after the register they hold, so that equivalence
# and scan selection can find them by name.
splitnets
yosys rename -wire {t:$_*DFF*}

# FLIP-FLOPS
set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt

# LOGIC
setundef -zero
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
set constraints $::env(LEVEL_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
abc -D $::env(SYNTH_PERIOD) -constr $constraints {*}$liberty_args {*}$dont_use_args

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)
opt_clean -purge

# CHECKS AND REPORTS
tee -o $reports/synth_check.txt check -assert -mapped
foreach lib $::env(MACRO_LIBS) {
  lappend liberty_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$liberty_args

write_verilog -noexpr -nohex -nodec -noattr $::env(LEVEL_DIR)/1_synth.v
