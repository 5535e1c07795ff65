#!/usr/bin/env bash
# inputs the scan shift must refuse: an unparsed listing line, a master without
# a model, a missing listing, a netlist the simulator rejects, a time-out and a
# cfg_clk flip-flop on a clk chain
set -uo pipefail
cd "$(dirname "$0")/../.."

source tests/bad/scan_shift_netlist.sh
netlist_for scan-shift-inputs

# each case runs in the background; the verdicts are read in order at the end
cases=()
expect() {
  local case=$1 pattern=$2
  shift 2
  cases+=("$case")
  (
    python3 scripts/scan_shift.py --work "$work/$case" "$@" > "$work/$case.log" 2>&1
    status=$?
    if [ $status -eq 1 ] && grep -q -- "$pattern" "$work/$case.log"; then
      echo "PASS: $case: $(grep -m1 -- "$pattern" "$work/$case.log")"
    else
      echo "FAIL: $case: scan_shift.py exited $status without a line like '$pattern', see $work/$case.log"
    fi
  ) > "$work/$case.verdict" &
}

# listing with one flop line short of its inversion
awk '$1 == "flop" && $2 == 7 && $3 == 100 { $5 = ""; sub(/ +$/, "") } { print }' "$chains" > "$work/chains_short_line.txt"
expect listing-line '^MISS: .*:[0-9]*: unparsed line: flop 7 100 ' --netlist "$work/netlist.v" --chains "$work/chains_short_line.txt"

# one NAND2x1 becomes a cell that the kit does not have
sed '0,/ NAND2x1_ASAP7_75t_R / s// NAND2x7_ASAP7_75t_R /' "$work/netlist.v" > "$work/netlist_unknown_master.v"
expect unknown-master '^MISS: no model for master NAND2x7_ASAP7_75t_R' --netlist "$work/netlist_unknown_master.v" --chains "$chains"

expect missing-listing '^MISS: no file ' --netlist "$work/netlist.v" --chains "$work/no_such_listing.txt"

# a port connection without its closing parenthesis
sed '0,/\.SI(\([^)]*\))/ s//.SI(\1/' "$work/netlist.v" > "$work/netlist_syntax.v"
expect simulator-error '^MISS: iverilog exited with' --netlist "$work/netlist_syntax.v" --chains "$chains"

expect time-out '^MISS: \(iverilog\|vvp\) timed out after 30 s' --netlist "$work/netlist.v" --chains "$chains" --timeout 30

# a whole shift of its own, with its own work folder
cases+=(cfg-flop-on-clk-chain)
(
  if tests/bad/scan_shift_cfg_flop_on_clk_chain.sh > "$work/cfg-flop-on-clk-chain.log" 2>&1; then
    echo "PASS: cfg-flop-on-clk-chain: $(grep -m1 '^MISS: chain 3 mixes' "$work/cfg-flop-on-clk-chain.log")"
  else
    echo "FAIL: cfg-flop-on-clk-chain: see $work/cfg-flop-on-clk-chain.log"
  fi
) > "$work/cfg-flop-on-clk-chain.verdict" &

wait
failures=0
for case in "${cases[@]}"; do
  if [ ! -s "$work/$case.verdict" ]; then
    echo "FAIL: $case: no verdict"
    failures=$((failures + 1))
    continue
  fi
  cat "$work/$case.verdict"
  if grep -q "^FAIL" "$work/$case.verdict"; then
    failures=$((failures + 1))
  fi
done

if [ $failures -gt 0 ]; then
  echo "FAIL: scan_shift.py took $failures bad inputs"
  exit 1
fi
echo "PASS: scan_shift.py refuses every bad input"
