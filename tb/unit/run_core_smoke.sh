#!/usr/bin/env bash
# Smoke runs of cdeq_engine against the model's cases, at B = 4 and B = 2,
# followed by the known-bad variants in tests/bad/core_*.patch, each of which must fail.
# CORE_ICARUS=1 adds the bypass case in Icarus (four-state, several minutes).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${CORE_WORK:-/var/cache/cdeq/work-core}/smoke
jobs=${CORE_JOBS:-4}
bench="$root/tb/unit/core_smoke_tb.sv"

runs_4=(
  "+case=tests/cases/bypass"
  "+case=tests/cases/smoke"
  "+case=tests/cases/schedule +jitter"
  "+case=tests/cases/saturation +slow"
  "+case=tests/cases/workload +stream"
  "+case=tests/cases/workload +slow"
)
runs_2=(
  "+case=tests/cases/bypass"
  "+case=tests/cases/workload +stream +jitter"
)
bad_run="+case=tests/cases/workload +slow"

for tool in verilator patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
for name in bypass smoke schedule saturation workload; do
  if [ ! -f "$root/tests/cases/$name/out.hex" ]; then
    echo "FAIL: tests/cases/$name missing, run model/make_cases.py"
    exit 1
  fi
done

# build DIR SOURCE_ROOT BUTTERFLIES
build() {
  local dir=$1 source=$2 butterflies=$3
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$source/rtl" "$dir/"
  sed -i "s/parameter int BUTTERFLIES = [0-9]*;/parameter int BUTTERFLIES = $butterflies;/" "$dir/rtl/cdeq_pkg.sv"
  grep -q "parameter int BUTTERFLIES = $butterflies;" "$dir/rtl/cdeq_pkg.sv" || return 1
  verilator --binary --timing --assert --timescale 1ps/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module core_smoke_tb -Mdir "$dir/obj" "$dir/rtl/cdeq_pkg.sv" \
    $(ls "$dir"/rtl/*.sv | grep -v '/cdeq_pkg.sv$') "$dir"/rtl/models/*.sv "$bench" > "$dir/build.log" 2>&1
}

# run DIR LOG PLUSARGS..., returns 0 only on a pass
run() {
  local dir=$1 log=$2
  shift 2
  (cd "$root" && timeout 600 "$dir/obj/Vcore_smoke_tb" "$@" > "$log" 2>&1)
  grep -q "^CORE_SMOKE PASS" "$log" && ! grep -q "ERROR\|%Error" "$log"
}

status=0

for butterflies in 4 2; do
  dir="$work/b$butterflies"
  if ! build "$dir" "$root" "$butterflies"; then
    echo "B = $butterflies: FAIL (build, log in $dir/build.log)"
    status=1
    continue
  fi
  declare -n runs="runs_$butterflies"
  count=0
  for plusargs in "${runs[@]}"; do
    count=$((count + 1))
    log="$dir/run$count.log"
    # shellcheck disable=SC2086
    if run "$dir" "$log" $plusargs; then
      echo "B = $butterflies $plusargs: pass, $(grep -o 'longest.*' "$log" || echo 'one block')"
    else
      echo "B = $butterflies $plusargs: FAIL (log in $log)"
      status=1
    fi
  done
  unset -n runs
done

if [ "${CORE_ICARUS:-0}" = 1 ]; then
  dir="$work/icarus"
  rm -rf "$dir"
  mkdir -p "$dir"
  if iverilog -g2012 -s core_smoke_tb -o "$dir/tb.vvp" "$root/rtl/cdeq_pkg.sv" \
       $(ls "$root"/rtl/*.sv | grep -v '/cdeq_pkg.sv$') "$root"/rtl/models/*.sv "$bench" > "$dir/build.log" 2>&1 \
     && (cd "$root" && timeout 1800 vvp -n "$dir/tb.vvp" +case=tests/cases/bypass > "$dir/run.log" 2>&1) \
     && grep -q "^CORE_SMOKE PASS" "$dir/run.log" && ! grep -q "ERROR" "$dir/run.log"; then
    echo "icarus bypass: pass"
  else
    echo "icarus bypass: FAIL (logs in $dir)"
    status=1
  fi
fi

for variant in "$root"/tests/bad/core_*.patch; do
  [ -e "$variant" ] || continue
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
  dir="$work/$name"
  if ! build "$dir/build" "$copy" 4; then
    echo "$name: FAIL (does not build)"
    status=1
    continue
  fi
  # shellcheck disable=SC2086
  if run "$dir/build" "$dir/run.log" $bad_run; then
    echo "$name: FAIL (bad variant passed)"
    status=1
  elif grep -q "^CORE_SMOKE FAIL\|Assertion failed" "$dir/run.log"; then
    echo "$name: caught"
  else
    echo "$name: FAIL (bench did not finish)"
    status=1
  fi
done

exit $status
