#!/usr/bin/env bash
# Usage: scripts/flat_timing.sh [slow] [fast]
# Runs scripts/flat_timing.tcl once a corner, both by default, with the
# Makefile's Liberty lists. The other inputs pass through the environment.
set -uo pipefail
cd "$(dirname "$0")/.."

corners=("$@")
if [ ${#corners[@]} -eq 0 ]; then
  corners=(slow fast)
fi
out=${FLAT_OUT_ROOT:-build/checks_flat}
mkdir -p "$out"
export TMPDIR=/tmp

if ! command -v sta >/dev/null; then
  echo "FAIL flat timing: sta is not installed"
  exit 1
fi

# LIBRARIES
# The lists are read from the Makefile, which builds nothing for this goal.
library_list() {
  make --no-print-directory -s -f Makefile -f /dev/stdin LEVEL=occ_bank print-libraries <<EOF
print-libraries:
	@echo \$(${1}_LIBS) \$(${1}_MACRO_LIBS)
EOF
}

# CORNERS
# Both corners run side by side, each with FLAT_THREADS threads.
threads=${FLAT_THREADS:-2}
for corner in "${corners[@]}"; do
  case "$corner" in
    slow) list=SLOW ;;
    fast) list=FAST ;;
    *)
      echo "FAIL flat timing: unknown corner $corner"
      exit 1
      ;;
  esac
  libraries=$(library_list $list)
  if [ -z "$libraries" ]; then
    echo "FAIL flat timing: no $list libraries from the Makefile"
    exit 1
  fi
  FLAT_CORNER=$corner FLAT_LIBS="$libraries" FLAT_OUT="$out/$corner" \
    timeout 3600 sta -no_init -exit -threads "$threads" scripts/flat_timing.tcl > "$out/$corner.log" 2>&1 &
  pids+=($!)
done

failed=0
for index in "${!corners[@]}"; do
  corner=${corners[$index]}
  wait "${pids[$index]}"
  status=$?
  grep -E '^(pass|FAIL|not run) |^ {9}|^flat timing' "$out/$corner.log"
  # A session that stops early prints no summary line.
  if [ $status -ne 0 ] || ! grep -q "^flat timing .*: [0-9]* passed, 0 failed" "$out/$corner.log"; then
    if ! grep -q "^flat timing .*: [0-9]* passed" "$out/$corner.log"; then
      echo "FAIL     $corner flat timing did not finish, exit $status, see $out/$corner.log"
      grep -E '^Error' "$out/$corner.log" | head -5
    fi
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "flat timing: FAIL"
  exit 1
fi
echo "flat timing: pass"
