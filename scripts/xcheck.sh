#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${XCHECK_RTL:-$root/rtl}
work=${XCHECK_WORK:-$root/build/testmode/xcheck}
procmon_model=${PROCMON_MODEL:-$root/views/posm_procmon_model.v}
simulator=${FOURSTATE_SIM:-$root/tools/fourstate_sim.sh}
bench=$root/tests/xcheck/posm_xcheck_tb.sv
seed=${1:-1}

fail() {
  echo "xcheck: FAIL: $*" >&2
  exit 1
}

# INPUTS
for file in "$rtl/posm_pkg.sv" "$rtl/posm_tile.sv" "$rtl/posm_top.sv" "$procmon_model" "$bench"; do
  [[ -f $file ]] || fail "missing $file"
done
[[ -x $simulator ]] || fail "four-state simulator hook $simulator not found or not executable"

mkdir -p "$work"
rm -f "$work/xcheck.log"
python3 "$root/scripts/shift_sim.py" --write-cell-models "$work/cells.v" --clock-to-output 0 \
  || fail "kit cell models not written"

# FILE LIST
# Packages first, posm_pkg ahead of the others. The process monitor's port list is replaced by its
# behavioural model.
{
  echo "$work/cells.v"
  echo "$rtl/posm_pkg.sv"
  find "$rtl" -maxdepth 1 -name '*_pkg.sv' ! -name posm_pkg.sv | sort
  find "$rtl" -maxdepth 1 -name '*.sv' ! -name '*_pkg.sv' ! -name posm_procmon.sv | sort
  echo "$procmon_model"
  echo "$bench"
} > "$work/files.f"

# RUN
status=0
"$simulator" "$work/files.f" posm_xcheck_tb "$seed" > "$work/xcheck.log" 2>&1 || status=$?
grep -E "XCHECK|rror" "$work/xcheck.log" | head -20 || true
if [[ $status -ne 0 ]]; then
  fail "simulator exit $status, see $work/xcheck.log"
fi
grep -q "XCHECK PASS" "$work/xcheck.log" || fail "no pass line in $work/xcheck.log"
if grep -q "XCHECK FAIL" "$work/xcheck.log"; then
  fail "see $work/xcheck.log"
fi
echo "xcheck: PASS (seed $seed)"
