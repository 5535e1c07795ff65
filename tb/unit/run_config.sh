#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${CONFIG_WORK:-/var/cache/cdeq/work-config}
jobs=${CONFIG_JOBS:-4}

modules="rtl/cdeq_pkg.sv rtl/clock_gate.sv rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeram_256x128.sv rtl/coef_ram.sv rtl/coef_store.sv rtl/cfg_bridge.sv rtl/axi_regs.sv"
bench="$root/tb/unit/config_tb.sv"

for tool in verilator iverilog vvp patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# run_bench NAME SOURCE_ROOT SIMULATOR returns 0 only on a pass
run_bench() {
  local name=$1 source=$2 simulator=$3
  local dir="$work/$name-$simulator"
  local files=""
  rm -rf "$dir"
  mkdir -p "$dir"
  for file in $modules; do
    if [ ! -f "$source/$file" ]; then
      echo "$name $simulator: missing $file" > "$dir/log"
      return 1
    fi
    files="$files $source/$file"
  done
  if [ "$simulator" = verilator ]; then
    # --output-split-cfuncs 0 works around a Verilator 5.046 fault that loses
    # a fork's join variable when the initial block is split into functions.
    (cd "$dir" && verilator --binary --timing --timescale 1ps/1ps --output-split-cfuncs 0 -j "$jobs" --top-module config_tb -Mdir obj $files "$bench" > build.log 2>&1 && ./obj/Vconfig_tb > log 2>&1) || { cat "$dir/build.log" >> "$dir/log" 2> /dev/null; }
  else
    (cd "$dir" && iverilog -g2012 -s config_tb -o config_tb.vvp $files "$bench" > build.log 2>&1 && vvp -n config_tb.vvp > log 2>&1) || { cat "$dir/build.log" >> "$dir/log" 2> /dev/null; }
  fi
  grep -E "^(sweeps|separation reads|ERROR|CONFIG_TB)" "$dir/log" 2> /dev/null | head -n 6
  grep -q "^CONFIG_TB PASS" "$dir/log" 2> /dev/null && ! grep -q "^ERROR" "$dir/log"
}

# good_bench SIMULATOR returns 0 only on a pass
good_bench() {
  if run_bench good "$root" "$1"; then
    echo "good $1: pass"
  else
    echo "good $1: FAIL (log in $work/good-$1/log)"
    return 1
  fi
}

status=0
mkdir -p "$work"

# the verilator build takes about a minute on one core, so the icarus runs go
# on beside it; their lines are held back and printed after its own.
good_bench verilator > "$work/good-verilator.out" &
verilator_bench=$!
good_bench icarus > "$work/icarus.out" || status=1

variants=0

for variant in "$root"/tests/bad/config_*.patch; do
  [ -e "$variant" ] || continue
  variants=$((variants + 1))
  name=$(basename "$variant" .patch)
  copy="$work/$name/source"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/"
  if ! patch -s -p1 -d "$copy" < "$variant"; then
    echo "$name: FAIL (patch does not apply)"
    status=1
    continue
  fi
  if run_bench "$name" "$copy" icarus; then
    echo "$name: FAIL (bad variant passed)"
    status=1
  elif grep -q "^CONFIG_TB FAIL" "$work/$name-icarus/log"; then
    echo "$name: caught"
  else
    echo "$name: FAIL (bench did not finish)"
    status=1
  fi
done >> "$work/icarus.out"

wait $verilator_bench || status=1
cat "$work/good-verilator.out" "$work/icarus.out"

if [ "$variants" -eq 0 ]; then
  echo "FAIL: no known-bad variants in tests/bad"
  status=1
fi

exit $status
