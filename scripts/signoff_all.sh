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
# Each revision is checked on its own databases, netlists and parasitics at
# its own core period. A revision that was not built fails here too.
for revision in base eco1120; do
  case "$revision" in
    base) suffix="" period=925.9 ;;
    *) suffix="_$revision" period=892.9 ;;
  esac
  bank=build/occ_bank$suffix
  top=build/ilmenite_occ$suffix
  step "flat_timing$suffix" env FLAT_PERIOD="$period" FLAT_OUT_ROOT="build/checks_flat$suffix" \
    TOP_NETLIST="$top/final.v" BANK_NETLIST="$bank/final.v" TOP_SPEF="$top/final.spef" BANK_SPEF="$bank/final.spef" \
    scripts/flat_timing.sh slow fast
  step "slvt$suffix" env BANK_ODB="$bank/final.odb" TOP_ODB="$top/final.odb" \
    openroad -exit -no_init -threads 2 scripts/check_slvt.tcl
  step "floorplan$suffix" env BANK_ODB="$bank/final.odb" TOP_ODB="$top/final.odb" REQUIRE_TOP=1 \
    openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl
  step "scan_bank$suffix" env BANK_ODB="$bank/final.odb" SCAN_OUT="build/checks/scan/occ_bank$suffix" \
    scripts/scan_shift_sim.sh occ_bank
  step "scan_top$suffix" env TOP_NETLIST="$top/final.v" BANK_NETLIST="$bank/final.v" SCAN_OUT="build/checks/scan/ilmenite_occ$suffix" \
    scripts/scan_shift_sim.sh ilmenite_occ
done
step fourstate scripts/fourstate_sim.sh

echo "signoff_all: $passed passed, $failed failed"
[ "$failed" = 0 ]
