#!/usr/bin/env bash
# Runs the project's own checks on bad inputs, which must fail for the
# expected reason, and on small good inputs, which must pass.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${SELFTEST_OUT:-build/checks/selftest}
rm -rf "$out"
mkdir -p "$out"
export TMPDIR=/tmp
openroad_run() {
  timeout 600 openroad -exit -no_init -threads 2 "$@"
}

bank_odb=${BANK_ODB:-build/occ_bank/6_dpl.odb}
top_odb=${TOP_ODB:-build/ilmenite_occ/2_floorplan.odb}
failures=0

# Runs one case and expects a non-zero exit and a line that matches.
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -E -m1 "$pattern" "$out/$name.log")
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "pass  $name: exit $status, $(echo "$line" | cut -c1-160)"
  else
    echo "FAIL  $name: exit $status, no line matching '$pattern', see $out/$name.log"
    failures=$((failures + 1))
  fi
}

# Runs one good case and expects a zero exit and a line that matches.
expect_pass() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  local line
  line=$(grep -E -m1 "$pattern" "$out/$name.log")
  if [ $status -eq 0 ] && [ -n "$line" ]; then
    echo "pass  $name (good input): $(echo "$line" | cut -c1-160)"
  else
    echo "FAIL  $name (good input): exit $status, no line matching '$pattern', see $out/$name.log"
    failures=$((failures + 1))
  fi
}

# A database edited by tests/cases/floorplan_edits.tcl
edited() {
  local edit=$1 source=$2
  local target="$out/6_$edit.odb"
  if ! EDIT=$edit SOURCE_ODB=$source OUTPUT_ODB=$target \
      openroad_run tests/cases/floorplan_edits.tcl > "$out/edit_$edit.log" 2>&1 || [ ! -f "$target" ]; then
    echo "FAIL  $edit: the edit could not be made, see $out/edit_$edit.log" >&2
  fi
  echo "$target"
}

check_bank() {
  BANK_ODB=$1 openroad_run scripts/check_floorplan.tcl
}

check_top() {
  TOP_ODB=$1 BANK_ODB=$bank_odb openroad_run scripts/check_floorplan.tcl
}

# BANK DATABASE
expect_failure sram_rotated '^FAIL +bank SRAM orientation' check_bank "$(edited sram_rotated "$bank_odb")"
expect_failure sram_pins '^FAIL +bank SRAM pins face' check_bank "$out/6_sram_rotated.odb"
expect_failure sram_in_rows '^FAIL +bank SRAM keep-out' check_bank "$(edited sram_in_rows "$bank_odb")"
expect_failure pin_north '^FAIL +bank signal pins.*north' check_bank "$(edited pin_north "$bank_odb")"
expect_failure supply_on_m4 '^FAIL +bank supply pins' check_bank "$(edited supply_on_m4 "$bank_odb")"
expect_failure routing_m6 '^FAIL +bank routing layer' check_bank "$(edited routing_m6 "$bank_odb")"
expect_failure crowded_core '^FAIL +bank utilization' check_bank "$(edited crowded_core "$bank_odb")"
expect_failure plain_flop '^FAIL +bank scan flops' check_bank "$(edited plain_flop "$bank_odb")"
expect_failure chain_broken '^FAIL +bank scan stitching' check_bank "$(edited chain_broken "$bank_odb")"
expect_failure synchronizer_in_chain '^FAIL +bank scan stitching.*synchronizer' check_bank "$(edited synchronizer_in_chain "$bank_odb")"
expect_failure bank_missing '^FAIL +bank database' check_bank "$out/missing.odb"

# BANK SETTINGS
bad_bank() {
  BANK_ODB=$bank_odb BANK_SETTINGS=tests/cases/occ_bank_bad.mk openroad_run scripts/check_floorplan.tcl
}
expect_failure setting_routing '^FAIL +bank routing layer.*MAX_ROUTING_LAYER M6' bad_bank
expect_failure setting_chains '^FAIL +bank scan chain count.*SCAN_CHAINS 3' bad_bank
expect_failure setting_halo '^FAIL +bank SRAM keep-out.*3.0' bad_bank
expect_failure setting_pin_layer '^FAIL +bank signal pins.*PIN_LAYER M4' bad_bank

# TOP SETTINGS AND SCRIPTS
bad_top() {
  BANK_ODB=$bank_odb TOP_SETTINGS=tests/cases/ilmenite_occ_bad.mk openroad_run scripts/check_floorplan.tcl
}
expect_failure setting_channel '^FAIL +top channel setting' bad_top
expect_failure setting_top_layer '^FAIL +top routing layers' bad_top

# The top scripts are copied into the build folder with one fault each.
scripts_copy=$out/top_scripts
cp -r flow/ilmenite_occ "$scripts_copy"
sed -i 's/-orientation MX/-orientation R180/' "$scripts_copy/macros.tcl"
sed -i 's/request  {rdq_tvalid/request  {upd_tready rdq_tvalid/' "$scripts_copy/pins.tcl"
bad_scripts() {
  BANK_ODB=$bank_odb TOP_SCRIPTS=$scripts_copy openroad_run scripts/check_floorplan.tcl
}
expect_failure script_orientation '^FAIL +top bank orientation setting' bad_scripts
expect_failure script_pin_side '^FAIL +top pin side setting.*upd_tready' bad_scripts

# TOP DATABASE
if [ -f "$top_odb" ]; then
  expect_failure top_bank_flipped '^FAIL +top bank array' check_top "$(edited top_bank_flipped "$top_odb")"
  expect_failure top_channel_wide '^FAIL +top bank channels' check_top "$(edited top_channel_wide "$top_odb")"
  expect_failure top_pin_east '^FAIL +top pin sides.*upd_tvalid east' check_top "$(edited top_pin_east "$top_odb")"
else
  echo "FAIL  top database cases: $top_odb does not exist"
  failures=$((failures + 1))
fi
expect_failure top_required '^FAIL +top database required' \
  env TOP_ODB="$out/missing.odb" REQUIRE_TOP=1 BANK_ODB="$bank_odb" timeout 600 openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl

# FOUR-STATE SIMULATION
# The broken clock gate never opens, so registers behind it are still
# unknown at the end of the idle run.
# Icarus cannot read the RTL itself yet, so the case runs on the design as
# Yosys elaborates it.
# No control output's register sits behind a clock gate since R20, so a
# gate that never opens now leaves every control output known. The case
# is kept to show that, and the bad input of the check is the next one.
expect_pass fourstate_broken_gate '^fourstate: pass' \
  env FOURSTATE_OUT="$out/fourstate" scripts/fourstate_sim.sh --yosys \
  tests/cases/fakeram_256x128_model.sv tests/cases/ICGx1_ASAP7_75t_R_broken.sv

# The core reset is never asserted, so the core's registers keep their
# unknown start value.
sed 's/logic         core_rst_n = 1.b0;/logic         core_rst_n = 1'"'"'b1;/' tests/cases/fourstate_tb.sv > "$out/fourstate_tb_no_reset.sv"
expect_failure fourstate_no_reset '^fourstate: after .*(x|z)' \
  env FOURSTATE_OUT="$out/fourstate_no_reset" FOURSTATE_TB="$out/fourstate_tb_no_reset.sv" scripts/fourstate_sim.sh

# SCAN SHIFT SIMULATION
# One flop's scan input is tied low, so its chain loses the pattern.
expect_failure scan_si_broken '^scan: FAIL chain' tests/cases/scan_si_broken.sh "$bank_odb" "$out/scan_si_broken"

# SCAN SHIFT THROUGH BOTH LEVELS
# A small top whose core chains run through two banks. In the broken bank
# one flop of chain 2 has its scan input tied low.
scan_small_top() {
  TOP_NETLIST=$1 BANK_NETLIST=$2 SCAN_OUT=$3 scripts/scan_shift_sim.sh ilmenite_occ
}
expect_pass scan_top_small '^pass scan shift \(ilmenite_occ' \
  scan_small_top tests/cases/scan_top_small.v tests/cases/scan_bank_small.v "$out/scan_top_small"
expect_failure scan_top_bank_broken '^scan: FAIL chain 2,' \
  scan_small_top tests/cases/scan_top_small.v tests/cases/scan_bank_small_broken.v "$out/scan_top_bank_broken"
expect_failure scan_top_missing '^FAIL scan: .*missing.v does not exist' \
  scan_small_top "$out/missing.v" tests/cases/scan_bank_small.v "$out/scan_top_missing"

# FLAT TIMING
# Two banks in series between two top registers, with hand-written
# parasitics. The long wire between the banks misses setup, and the late
# clock inside the banks misses hold and the skew limit.
flat_small() {
  TOP_NETLIST=tests/cases/flat_top.v BANK_NETLIST=tests/cases/flat_bank.v FLAT_SDC=${flat_sdc:-tests/cases/flat.sdc} \
    FLAT_PERIOD=${flat_period:-} TOP_SPEF=$1 BANK_SPEF=$2 FLAT_OUT_ROOT=$3 FLAT_THREADS=1 scripts/flat_timing.sh
}
expect_pass flat_good '^flat timing: pass' \
  flat_small tests/cases/flat_top.spef tests/cases/flat_bank.spef "$out/flat_good"
expect_failure flat_long_wire '^FAIL +slow setup across banks +worst -' \
  flat_small tests/cases/flat_top_long_wire.spef tests/cases/flat_bank.spef "$out/flat_long_wire"
expect_failure flat_late_clock_hold '^FAIL +slow hold across banks +worst -' \
  flat_small tests/cases/flat_top.spef tests/cases/flat_bank_late_clock.spef "$out/flat_late_clock"
expect_failure flat_late_clock_skew '^FAIL +slow clock skew u_bank_0' \
  flat_small tests/cases/flat_top.spef tests/cases/flat_bank_late_clock.spef "$out/flat_late_clock"
expect_failure flat_missing_spef '^FAIL +slow inputs .*BANK_SPEF' \
  flat_small tests/cases/flat_top.spef "$out/missing.spef" "$out/flat_missing"

# A revision is timed at its own core period. The case's SDC fixes 925.9
# ps, and its copy takes the period that the run asks for, as the project's
# SDC does.
flat_at_period() {
  local flat_period=$1 flat_sdc=$2
  flat_small tests/cases/flat_top.spef tests/cases/flat_bank.spef "$3"
}
sed 's/-period 925.9/-period [expr {[info exists ::PERIOD] ? $::PERIOD : 925.9}]/' tests/cases/flat.sdc > "$out/flat_period.sdc"
expect_pass flat_period '^pass +slow period +core_clk 892.9 ps' \
  flat_at_period 892.9 "$out/flat_period.sdc" "$out/flat_period"
expect_failure flat_period_ignored '^FAIL +slow period +core_clk 925.9 ps' \
  flat_at_period 892.9 tests/cases/flat.sdc "$out/flat_period_ignored"

# SLVT SHARE
# The heavy netlist has 3 SLVT cells of 8, and would pass at 3 of 15 if
# its fillers, decap and taps were counted.
slvt_database() {
  local name=$1
  NETLIST=tests/cases/slvt_$name.v OUTPUT_ODB="$out/slvt_$name.odb" \
    openroad_run tests/cases/slvt_database.tcl > "$out/slvt_${name}_database.log" 2>&1 \
    || echo "FAIL  slvt_$name: the database could not be made, see $out/slvt_${name}_database.log" >&2
  echo "$out/slvt_$name.odb"
}
check_slvt() {
  BANK_ODB=$1 TOP_ODB=$2 openroad_run scripts/check_slvt.tcl
}
light_odb=$(slvt_database light)
heavy_odb=$(slvt_database heavy)
expect_pass slvt_light '^pass +occ_bank SLVT' check_slvt "$light_odb" "$light_odb"
expect_failure slvt_heavy '^FAIL +occ_bank SLVT +3 of 8 cells' check_slvt "$heavy_odb" "$light_odb"
expect_failure slvt_missing '^FAIL +ilmenite_occ SLVT .*cannot be read' check_slvt "$light_odb" "$out/missing.odb"

if [ $failures -ne 0 ]; then
  echo "selftest: FAIL, $failures cases did not end as expected"
  exit 1
fi
echo "selftest: pass, every bad input failed as expected and every good one passed"
