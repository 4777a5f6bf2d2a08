#!/usr/bin/env bash
# Usage: tests/cases/scan_si_broken.sh BANK_ODB OUTPUT_FOLDER
# Runs the scan shift simulation on a bank netlist in which the first scan
# input driven by another flop is tied low.
set -uo pipefail
cd "$(dirname "$0")/../.."

bank_odb=$1
out=$2
mkdir -p "$out"

printf 'read_db %s\nwrite_verilog %s\n' "$bank_odb" "$out/occ_bank_good.v" > "$out/write.tcl"
if ! timeout 600 openroad -exit -no_init -threads 2 "$out/write.tcl" > "$out/write.log" 2>&1; then
  echo "scan_si_broken: no netlist from $bank_odb, see $out/write.log"
  exit 1
fi

sed "0,/\.SI(_[0-9]*_)/s//.SI(1'b0)/" "$out/occ_bank_good.v" > "$out/occ_bank.v"
if cmp -s "$out/occ_bank_good.v" "$out/occ_bank.v"; then
  echo "scan_si_broken: no scan input was changed"
  exit 1
fi

SCAN_NETLIST="$out/occ_bank.v" SCAN_OUT="$out/sim" scripts/scan_shift_sim.sh occ_bank
