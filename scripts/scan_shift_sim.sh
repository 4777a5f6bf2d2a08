#!/usr/bin/env bash
# Usage: scripts/scan_shift_sim.sh [occ_bank|ilmenite_occ]
# The bank's netlist is written from SCAN_ODB or BANK_ODB. The top reads
# TOP_NETLIST and BANK_NETLIST, the placed netlists by default. SCAN_NETLIST
# replaces all of them, SCAN_OUT names the output folder.
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-occ_bank}
bank_odb=${BANK_ODB:-build/occ_bank/6_dpl.odb}
case "$level" in
  occ_bank)
    odb=${SCAN_ODB:-$bank_odb}
    chains=4
    ;;
  ilmenite_occ)
    top_netlist=${TOP_NETLIST:-build/ilmenite_occ/6_dpl.v}
    bank_netlist=${BANK_NETLIST:-build/occ_bank/6_dpl.v}
    chains=6
    ;;
  *)
    echo "FAIL scan: unknown level $level"
    exit 1
    ;;
esac

out=${SCAN_OUT:-build/checks/scan/$level}
mkdir -p "$out"
export TMPDIR=/tmp

for tool in openroad iverilog vvp python3; do
  command -v "$tool" >/dev/null || { echo "FAIL scan: $tool is not installed"; exit 1; }
done

# NETLISTS
write_netlist() {
  local database=$1 netlist=$2
  local name
  name=$(basename "$netlist" .v)
  if [ ! -f "$database" ]; then
    echo "FAIL scan: $database does not exist"
    exit 1
  fi
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist" > "$out/write_$name.tcl"
  if ! timeout 600 openroad -exit -no_init -threads 2 "$out/write_$name.tcl" > "$out/write_$name.log" 2>&1 \
      || [ ! -s "$netlist" ]; then
    echo "FAIL scan: no netlist from $database, see $out/write_$name.log"
    exit 1
  fi
}

# The top's chains 0 to 3 run on through the banks' own chains, so the
# bank's netlist comes with the top's.
if [ -n "${SCAN_NETLIST:-}" ]; then
  read -r -a netlists <<< "$SCAN_NETLIST"
elif [ "$level" = ilmenite_occ ]; then
  netlists=("$top_netlist" "$bank_netlist")
else
  netlists=("$out/$level.v")
  write_netlist "$odb" "$out/$level.v"
fi
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || { echo "FAIL scan: $netlist does not exist"; exit 1; }
done

# CELL MODELS
# The SRAM and clock gate models come from the four-state simulation.
models=(tests/cases/fakeram_256x128_model.sv tests/cases/ICGx1_ASAP7_75t_R_model.sv)
liberty=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_*.lib* 2>/dev/null | grep -v FAKE)
if [ -z "$liberty" ]; then
  echo "FAIL scan: no ASAP7 Liberty files under $FLOW_HOME/platforms/asap7/lib/NLDM"
  exit 1
fi
if ! python3 scripts/liberty_models.py --liberty $liberty --netlist "${netlists[@]}" \
    --skip fakeram_256x128 ICGx1_ASAP7_75t_R --output "$out/cells.v" > "$out/cells.log" 2>&1; then
  echo "FAIL scan: cell models could not be made"
  cat "$out/cells.log"
  exit 1
fi

# SCAN FLOP COUNT
# Each partition's flops count once for every instance of it.
flops_in() {
  awk -v module="$1" '
    $1 == "module" { inside = ($2 ~ "^" module "[ (;]*$") }
    inside && $1 ~ /^SDFH/ { count++ }
    END { print count + 0 }' "${netlists[@]}"
}
flops=$(flops_in "$level")
if [ "$level" = ilmenite_occ ]; then
  banks=$(cat "${netlists[@]}" | grep -c '^ *occ_bank ')
  flops=$((flops + banks * $(flops_in occ_bank)))
fi
if [ "$flops" -eq 0 ]; then
  echo "FAIL scan: no scan flops in ${netlists[*]}"
  exit 1
fi

# COMPILE
define=()
if [ "$level" = ilmenite_occ ]; then
  define=(-DSCAN_TOP)
fi
if ! iverilog -g2012 "${define[@]}" -o "$out/scan.vvp" -s scan_flush_tb \
    -P scan_flush_tb.CHAINS=$chains -P scan_flush_tb.FLOPS=$flops \
    "${netlists[@]}" "$out/cells.v" "${models[@]}" tests/cases/scan_flush_tb.sv > "$out/compile.log" 2>&1; then
  echo "FAIL scan: Icarus could not compile the netlist, see $out/compile.log"
  grep -E 'error' "$out/compile.log" | sort -u | head -10
  exit 1
fi

# SIMULATION
# The top shifts about 5,900 cycles through 120,000 cells, which took
# Icarus 18 minutes.
time_limit=1200
if [ "$level" = ilmenite_occ ]; then
  time_limit=3600
fi
timeout "$time_limit" vvp -n "$out/scan.vvp" > "$out/sim.log" 2>&1
status=$?
grep '^scan:' "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q '^scan: pass,' "$out/sim.log"; then
  echo "FAIL scan shift ($level, ${netlists[*]}), exit $status, see $out/sim.log"
  exit 1
fi
echo "pass scan shift ($level, $flops scan flops)"
