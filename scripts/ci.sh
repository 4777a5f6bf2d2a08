#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
names=()

# Each step runs in the background and leaves its exit code beside its log.
start() {
  local name="$1"
  shift
  names+=("$name")
  ( "$@" > "$LOGS/$name.log" 2>&1
    echo $? > "$LOGS/$name.rc" ) &
}

finish() {
  wait
  for name in "${names[@]}"; do
    local rc
    rc="$(cat "$LOGS/$name.rc" 2>/dev/null || echo missing)"
    if [ "$rc" = 0 ]; then
      echo "pass $name"
      passed=$((passed + 1))
    else
      echo "FAIL $name (exit $rc), last lines of $LOGS/$name.log:"
      tail -15 "$LOGS/$name.log" | sed 's/^/    /'
      failed=$((failed + 1))
    fi
  done
  names=()
}

# FUNCTION AT BOTH LEVELS
start top_function signoff run signoff/ilmenite_occ.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci_top
start bank_function signoff run signoff/occ_bank.toml --only lock,design,bench,mutants -j 2 --out build/signoff/ci_bank

# BANK THROUGH PLACEMENT, TOP FLOOR PLAN
# The flow stops with an error on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply pin.
flow() {
  make bank-place bank-abstract THREADS=4 &&
  make top-synth top-floorplan THREADS=4 BANK_LEF=build/occ_bank/abstract/occ_bank.lef
}
start flow flow

# DOCUMENTS
docs() {
  for document in doc/*.rst runs/*.rst; do
    python3 -m docutils --halt=warning "$document" /dev/null || return 1
  done
}
start docs docs

# OWN CHECKS ON THE RTL
start fourstate scripts/fourstate_sim.sh

# COVERAGE
# Part of CI from RTL freeze on.
start coverage signoff run signoff/ilmenite_occ.toml --only coverage -j 2 --out build/signoff/ci_coverage
finish

# CONSTRAINTS AND FLOOR PLAN ON WHAT WAS BUILT
if [ -f build/occ_bank/6_dpl.odb ]; then
  start bank_early signoff run signoff/occ_bank.toml --early build/occ_bank/5_gpl.odb -j 2 --out build/signoff/ci_bank_early
  start floorplan env BANK_ODB=build/occ_bank/6_dpl.odb REQUIRE_TOP=1 openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl
  start scan_shift scripts/scan_shift_sim.sh occ_bank
fi
if [ -f build/ilmenite_occ/1_synth.v ]; then
  start top_early signoff run signoff/ilmenite_occ.toml --early build/ilmenite_occ/1_synth.v -j 2 --out build/signoff/ci_top_early
fi
start selftest scripts/selftest_checks.sh
finish

echo "ci: $passed passed, $failed failed"
[ "$failed" = 0 ]
