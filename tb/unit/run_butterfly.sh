#!/usr/bin/env bash
# usage: run_butterfly.sh [build directory] [seed]
# BUTTERFLY_RTL points at another copy of rtl/, for example a patched one.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${BUTTERFLY_RTL:-$root/rtl}
build=${1:-/var/cache/cdeq/work-butterfly}
seed=${2:-1}
simulators=${BUTTERFLY_SIMULATORS:-verilator icarus}
mkdir -p "$build"

if [[ " $simulators " != *" verilator "* && " $simulators " != *" icarus "* ]]; then
  echo "FAIL: no known simulator in '$simulators'"
  exit 1
fi

sources=(
  "$rtl/booth_encoder.sv"
  "$rtl/booth_rows.sv"
  "$rtl/carry_save_adder.sv"
  "$rtl/prefix_adder.sv"
  "$rtl/partial_product_tree.sv"
  "$rtl/product_compressor.sv"
  "$rtl/product_adder.sv"
  "$rtl/shift_saturate.sv"
  "$rtl/butterfly.sv"
  "$rtl/clock_gate.sv"
  "$rtl/models/ICGx1_ASAP7_75t_R.sv"
)

for file in "${sources[@]}"; do
  if [[ ! -f "$file" ]]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done

python3 "$root/tb/unit/butterfly_ref.py" "$build" --seed "$seed"

status=0
rm -f "$build"/verilator_*.log "$build"/icarus_*.log "$build/butterfly_tb.vvp"

# verilator
if [[ " $simulators " == *" verilator "* ]]; then
rm -rf "$build/verilator"
if verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal --top-module butterfly_tb \
    -Mdir "$build/verilator" "${sources[@]}" "$root/tb/unit/butterfly_tb.sv" > "$build/verilator_build.log" 2>&1; then
  "$build/verilator/Vbutterfly_tb" +vectors="$build" > "$build/verilator_run.log" 2>&1 || true
else
  echo "verilator build failed, see $build/verilator_build.log"
fi
if grep -q '^PASS' "$build/verilator_run.log" 2>/dev/null; then
  echo "verilator: $(grep '^PASS' "$build/verilator_run.log")"
else
  echo "verilator: FAIL"
  tail -n 25 "$build/verilator_run.log" 2>/dev/null || true
  status=1
fi
fi

# icarus, about 20 minutes for the whole vector set
if [[ " $simulators " == *" icarus "* ]]; then
if iverilog -g2012 -o "$build/butterfly_tb.vvp" -s butterfly_tb \
    "${sources[@]}" "$root/tb/unit/butterfly_tb.sv" > "$build/icarus_build.log" 2>&1; then
  vvp -n "$build/butterfly_tb.vvp" +vectors="$build" > "$build/icarus_run.log" 2>&1 || true
else
  echo "icarus build failed, see $build/icarus_build.log"
fi
if grep -q '^PASS' "$build/icarus_run.log" 2>/dev/null; then
  echo "icarus: $(grep '^PASS' "$build/icarus_run.log")"
else
  echo "icarus: FAIL"
  tail -n 25 "$build/icarus_run.log" 2>/dev/null || true
  status=1
fi
fi

exit $status
