#!/usr/bin/env bash
# Builds both levels to GDS and runs the sign-off command and the project's
# own checks on what was built. Every step runs, and the summary counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS="${THREADS:-8}"
JOBS="${SIGNOFF_JOBS:-6}"
LOGS=build/signoff_all
mkdir -p "$LOGS"
passed=0
failed=0

step() {
  local name="$1"
  shift
  echo "== $name"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "pass $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name, last lines of $LOGS/$name.log:"
    tail -15 "$LOGS/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# BANK
step bank_build make bank-abstract bank-early-views bank-gds bank-views THREADS="$THREADS"
step bank_signoff signoff run signoff/occ_bank.toml -j "$JOBS"

# BANK, REVISION ECO1120
step bank_eco1120_build make LEVEL=occ_bank REVISION=eco1120 gds views THREADS="$THREADS"
step bank_eco1120_signoff signoff run signoff/occ_bank-eco1120.toml -j "$JOBS"

# TOP
step top_build make top-gds THREADS="$THREADS"
step top_signoff signoff run signoff/ilmenite_occ.toml -j "$JOBS"

# TOP, REVISION ECO1120
step top_eco1120_build make LEVEL=ilmenite_occ REVISION=eco1120 gds THREADS="$THREADS"
step top_eco1120_signoff signoff run signoff/ilmenite_occ-eco1120.toml -j "$JOBS"

# OWN CHECKS ON THE LAYOUT
step flat_timing scripts/flat_timing.sh slow fast
step slvt openroad -exit -no_init -threads 2 scripts/check_slvt.tcl
step floorplan env BANK_ODB=build/occ_bank/final.odb TOP_ODB=build/ilmenite_occ/final.odb REQUIRE_TOP=1 \
  openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl
step scan_bank env BANK_ODB=build/occ_bank/final.odb scripts/scan_shift_sim.sh occ_bank
step scan_top env TOP_NETLIST=build/ilmenite_occ/final.v BANK_NETLIST=build/occ_bank/final.v \
  scripts/scan_shift_sim.sh ilmenite_occ
step fourstate scripts/fourstate_sim.sh

echo "signoff_all: $passed passed, $failed failed"
[ "$failed" = 0 ]
