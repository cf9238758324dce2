#!/bin/bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
script=${CHAIN_MAP:-$root/scripts/chain_map.py}
work=${CHAIN_MAP_TEST_WORK:-$root/build/chain-map/selftest}
failures=0

fail() {
  echo "chain_map test: FAIL: $*" >&2
  exit 1
}

[[ -f $script ]] || fail "missing $script"
for file in posm_tile.v posm_top.v posm_tile_scan_map.tsv posm_top_scan_map.tsv; do
  [[ -f $here/$file ]] || fail "missing $here/$file"
done
rm -rf "$work"
mkdir -p "$work/in"

# BAD INPUTS
# Each is made from the good files and must differ from them.
variant() {
  local source=$1 target=$2
  shift 2
  sed "$@" "$source" > "$target"
  cmp -s "$source" "$target" && fail "$(basename "$target") is no different from $(basename "$source")"
}

# Two flops of chain 1 swapped in the map
variant "$here/posm_tile_scan_map.tsv" "$work/in/swapped_map.tsv" \
  -e 's/u_core\.data_q\\\[0\\\]/SWAP/' -e 's/u_core\.data_q\\\[1\\\]/u_core.data_q\\[0\\]/' \
  -e 's/SWAP/u_core.data_q\\[1\\]/'

# A plain flop that no rule keeps off the chains
variant "$here/posm_tile.v" "$work/in/stray_flop.v" \
  -e 's/^endmodule$/ DFFHQNx1_ASAP7_75t_R \\u_core.spare_q$_DFF_P_  (.CLK(clknet_core),\n    .D(d_in),\n    .QN(spare_q));\nendmodule/'

# A connection by position
variant "$here/posm_tile.v" "$work/in/positional.v" \
  -e 's/^ INVx1_ASAP7_75t_R hold2 (.A(_011_),$/ INVx1_ASAP7_75t_R hold2 (_011_,/' -e 's/^    .Y(net2));$/    net2);/'

# Shift clocks 2 and 3 crossed at the tile's pins
variant "$here/posm_top.v" "$work/in/crossed_clocks.v" \
  -e 's/^    .shift_clk({shift_clk\[3\],$/    .shift_clk({shift_clk[2],/' -e 's/^    shift_clk\[2\],$/    shift_clk[3],/'

# CASES
# name, expected exit status, text the output must contain, arguments
check() {
  local name=$1 expected=$2 text=$3
  shift 3
  local log=$work/$name.log status=0
  python3 "$script" --out-dir "$work/$name" "$@" > "$log" 2>&1 || status=$?
  if [[ $status -ne $expected ]]; then
    echo "case $name: exit $status, $expected expected, see $log"
    failures=$((failures + 1))
  elif ! grep -qF -- "$text" "$log"; then
    echo "case $name: '$text' not in $log"
    failures=$((failures + 1))
  else
    echo "case $name: exit $status as expected"
    grep -F -- "$text" "$log" | head -1 | sed 's/^/  /'
  fi
}

check tile 0 "2 chains of 5 to 6 flops, 11 flops, 6 lockup latches" \
  --level tile --scan-map "$here/posm_tile_scan_map.tsv" --netlist "$here/posm_tile.v"
check top 0 "3 chains of 4 to 6 flops, 15 flops, 9 lockup latches" \
  --level top --scan-map "$here/posm_top_scan_map.tsv" --netlist "$here/posm_top.v" --netlist "$here/posm_tile.v"
check swapped_map 1 "FAIL: chain 1: position 5: the netlist has u_core.data_q[0]\$_DFF_P_, the map u_core.data_q[1]\$_DFF_P_" \
  --level tile --scan-map "$work/in/swapped_map.tsv" --netlist "$here/posm_tile.v"
check stray_flop 1 "FAIL: no rule keeps u_core.spare_q\$_DFF_P_ off the chains (1 such registers)" \
  --level tile --scan-map "$here/posm_tile_scan_map.tsv" --netlist "$work/in/stray_flop.v"
check positional 1 "positional.v:153: '.' expected, '_011_' found" \
  --level tile --scan-map "$here/posm_tile_scan_map.tsv" --netlist "$work/in/positional.v"
check crossed_clocks 1 "clocked from shift_clk[3], the map gives group 2" \
  --level top --scan-map "$here/posm_top_scan_map.tsv" --netlist "$work/in/crossed_clocks.v" --netlist "$here/posm_tile.v"

# The stray flop is listed, with no reason
if ! grep -qP '^u_core\.spare_q\$_DFF_P_\tDFFHQNx1_ASAP7_75t_R\tcore_clk\tunknown$' "$work/stray_flop/posm_tile_unchained.tsv" 2>/dev/null; then
  echo "case stray_flop: the flop is not listed as unknown in $work/stray_flop/posm_tile_unchained.tsv"
  failures=$((failures + 1))
fi

if [[ $failures -ne 0 ]]; then
  fail "$failures cases"
fi
echo "chain_map test: all cases as expected"
