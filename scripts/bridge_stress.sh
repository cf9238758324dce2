#!/bin/bash
# Usage: bridge_stress.sh SEEDS [CORE_PERIOD_PS]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
seeds=${1:?number of seeds}
core_period=${2:-909}
work=${BRIDGE_STRESS_WORK:-$root/build/testmode/bridge_stress}
simulator=${FOURSTATE_SIM:-$root/tools/fourstate_sim.sh}
jobs=${BRIDGE_STRESS_JOBS:-8}

fail() {
  echo "bridge-stress: FAIL: $*" >&2
  exit 1
}

[[ -x $simulator ]] || fail "simulator hook $simulator not found or not executable"

# FILE LIST
mkdir -p "$work"
rm -f "$work"/seed_*.log
list=$work/files.f
: > "$list"
for file in tests/bridge/icg_model.v rtl/posm_reset_sync.sv rtl/posm_link_reset.sv rtl/posm_pkg.sv rtl/posm_front_pkg.sv \
            rtl/posm_sync.sv rtl/posm_clock_gate.sv rtl/posm_apb_bridge.sv rtl/posm_tile_regs.sv \
            tests/bridge/posm_regs_path.sv tests/bridge/posm_bridge_stress_tb.sv; do
  [[ -f $root/$file ]] || fail "missing $file"
  echo "$root/$file" >> "$list"
done

# RUNS
export simulator list work core_period
seq 1 "$seeds" | xargs -P "$jobs" -I{} bash -c \
  '"$simulator" "$list" posm_bridge_stress_tb {} "" "+core_period_ps=$core_period" > "$work/seed_{}.log" 2>&1 || true'

# VERDICT
# A run passes only with its pass line and no error; a missing log counts as a failure.
passed=0
for seed in $(seq 1 "$seeds"); do
  log=$work/seed_$seed.log
  if [[ -f $log ]] && grep -q "^BRIDGE STRESS PASS" "$log" && ! grep -q "^ERROR" "$log"; then
    passed=$((passed + 1))
  else
    echo "seed $seed failed:"
    grep -m 3 "^ERROR" "$log" 2>/dev/null || echo "  no log"
  fi
done
reads=$(cat "$work"/seed_*.log | sed -n 's/^FIGURE reads \([0-9]*\).*/\1/p' | awk '{sum += $1} END {print sum + 0}')
echo "bridge-stress: $passed of $seeds seeds pass at a core clock period of $core_period ps, $reads accesses answered and checked"
[[ $passed -eq $seeds ]]
