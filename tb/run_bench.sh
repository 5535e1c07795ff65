#!/bin/bash
set -u
cd "$(dirname "$0")/.."
work=${BENCH_WORK:-/var/cache/cdeq/work-bench}
mkdir -p "$work"

# rtl files and runs, from design.json when it exists
if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  mapfile -t runs < <(python3 -c 'import json; print("\n".join((json.load(open("design.json")).get("bench") or {}).get("plusargs") or []))')
  rtl+=(rtl/models/*.sv)
else
  rtl=(rtl/cdeq_pkg.sv)
  for file in rtl/*.sv rtl/models/*.sv; do
    [ "$file" = rtl/cdeq_pkg.sv ] || rtl+=("$file")
  done
  runs=()
fi
if [ ${#runs[@]} -eq 0 ]; then
  runs=(
    "+test=smoke"
    "+test=workload"
    "+test=backpressure +seed=1"
    "+test=axi +seed=3"
    "+test=schedule +seed=4"
    "+test=tones"
    "+test=rst_core +seed=5"
    "+test=rst_cfg +seed=6"
    "+test=rst_cfg_settings +seed=11"
    "+test=rst_both +seed=7"
    "+test=rst_transfer +seed=8"
    "+test=input_end +seed=9"
  )
fi

# the kit's clock gate model stands in for any local one
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources=()
for file in "${rtl[@]}"; do
  grep -q "^module ICGx1_ASAP7_75t_R" "$file" || sources+=("$file")
done
sources+=("$cells")

# the clock-gate checks watch cells inside the design through bind, which
# sign-off's bench may not do, so they run only in this script's own runs
defines=()
if [ "${BENCH_GATE_CHECKS:-0}" = 1 ]; then
  sources+=(tb/clock_gate_watch.sv)
  defines+=(+define+CLOCK_GATE_CHECKS)
fi
sources+=(tb/cdeq_engine_tb.sv)

start=$(date +%s.%N)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module cdeq_engine_tb --Mdir "$work/obj" -o cdeq_engine_tb "${defines[@]}" \
  "${sources[@]}" > "$work/build.log" 2>&1
status=$?
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
if [ $status -ne 0 ]; then
  tail -30 "$work/build.log"
  exit 1
fi

# runs from the repository root, a filter argument picks some
failures=0
total=0
for plusargs in "${runs[@]}"; do
  if [ $# -gt 0 ] && [[ "$plusargs" != *"$1"* ]]; then
    continue
  fi
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',-')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$work/obj/cdeq_engine_tb" $plusargs +period_ns=0.914 > "$work/$name.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$work/$name.log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$work/$name.log"; then
    verdict=pass
  else
    verdict=FAIL
    failures=$((failures + 1))
  fi
  printf '%-28s %-4s %6.2f s  %s\n' "$plusargs" "$verdict" "$seconds" \
    "$(grep -h '^FIGURE\|BENCH FAIL' "$work/$name.log" | tr '\n' ' ')"
done
printf 'total %.2f s, %d failing\n' "$total" "$failures"
[ $failures -eq 0 ]
