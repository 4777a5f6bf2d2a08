#!/usr/bin/env bash
# Runs every check of the project's own on a bad input and passes only when
# each one fails for the expected reason.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/checks/selftest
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
expect_failure fourstate_broken_gate '^fourstate: after .*(x|z)' \
  env FOURSTATE_OUT="$out/fourstate" scripts/fourstate_sim.sh --yosys \
  tests/cases/fakeram_256x128_model.sv tests/cases/ICGx1_ASAP7_75t_R_broken.sv

# SCAN SHIFT SIMULATION
# One flop's scan input is tied low, so its chain loses the pattern.
expect_failure scan_si_broken '^scan: FAIL chain' tests/cases/scan_si_broken.sh "$bank_odb" "$out/scan_si_broken"

if [ $failures -ne 0 ]; then
  echo "selftest: FAIL, $failures cases did not fail as expected"
  exit 1
fi
echo "selftest: pass, every case failed as expected"
