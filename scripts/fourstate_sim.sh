#!/usr/bin/env bash
# Usage: scripts/fourstate_sim.sh [--yosys] [model files...]
# --yosys simulates the RTL as Yosys elaborates it, for RTL that Icarus
# cannot read itself. Model files replace the SRAM and clock gate models.
set -uo pipefail
cd "$(dirname "$0")/.."

frontend=icarus
if [ "${1:-}" = "--yosys" ]; then
  frontend=yosys
  shift
fi
models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=(tests/cases/fakeram_256x128_model.sv tests/cases/ICGx1_ASAP7_75t_R_model.sv)
fi

out=${FOURSTATE_OUT:-build/checks/fourstate}
mkdir -p "$out"
export TMPDIR=/tmp

for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || { echo "FAIL fourstate: $tool is not installed"; exit 1; }
done

rtl=(rtl/occ_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/occ_pkg.sv$'))

# ELABORATION
if [ "$frontend" = yosys ]; then
  command -v yosys >/dev/null || { echo "FAIL fourstate: yosys is not installed"; exit 1; }
  if ! yosys -q -l "$out/elaborate.log" -p "
      read_verilog -sv -lib tests/cases/fakeram_256x128_model.sv tests/cases/ICGx1_ASAP7_75t_R_model.sv
      read_slang ${rtl[*]} --top ilmenite_occ
      hierarchy -top ilmenite_occ
      proc
      opt_clean
      write_verilog -noattr $out/ilmenite_occ_elaborated.v" >/dev/null 2>&1; then
    echo "FAIL fourstate: Yosys could not elaborate the RTL, see $out/elaborate.log"
    tail -5 "$out/elaborate.log"
    exit 1
  fi
  design=("$out/ilmenite_occ_elaborated.v")
else
  design=("${rtl[@]}")
fi

# COMPILE
if ! iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
    "${design[@]}" "${models[@]}" "${FOURSTATE_TB:-tests/cases/fourstate_tb.sv}" > "$out/compile.log" 2>&1; then
  echo "FAIL fourstate: Icarus could not compile the design, see $out/compile.log"
  grep -E 'error|sorry' "$out/compile.log" | grep -v 'sorry: constant selects' | sort -u | head -10
  exit 1
fi

# SIMULATION
timeout 600 vvp -n "$out/fourstate.vvp" > "$out/sim.log" 2>&1
status=$?
grep '^fourstate:' "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q '^fourstate: pass$' "$out/sim.log"; then
  echo "FAIL fourstate ($frontend, models ${models[*]}), exit $status, see $out/sim.log"
  exit 1
fi
echo "pass fourstate ($frontend, models ${models[*]})"
