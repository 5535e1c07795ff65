#!/usr/bin/env bash
# usage: run_butterfly.sh [build directory] [seed]
# BUTTERFLY_OPERATIONS sets the number of operations, 40000 by default.
# BUTTERFLY_RTL points at another copy of rtl/, for example a patched one, and
# then skips the known-bad variants in tests/bad/butterfly_*.patch.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${BUTTERFLY_RTL:-$root/rtl}
build=${1:-/var/cache/cdeq/work-butterfly}
seed=${2:-1}
simulators=${BUTTERFLY_SIMULATORS:-verilator icarus}
operations=${BUTTERFLY_OPERATIONS:-40000}
bench="$root/tb/unit/butterfly_tb.sv"
vectors="$build/vectors"

modules=(
  booth_encoder.sv
  booth_rows.sv
  carry_save_adder.sv
  prefix_adder.sv
  partial_product_tree.sv
  product_compressor.sv
  product_adder.sv
  shift_saturate.sv
  butterfly.sv
  clock_gate.sv
  models/ICGx1_ASAP7_75t_R.sv
)

# simulators and tools
read -r -a chosen <<< "$simulators"
if [[ ${#chosen[@]} -eq 0 ]]; then
  echo "FAIL: no known simulator in '$simulators'"
  exit 1
fi
tools=(python3 patch)
for simulator in "${chosen[@]}"; do
  case $simulator in
    verilator) tools+=(verilator) ;;
    icarus) tools+=(iverilog vvp) ;;
    *)
      echo "FAIL: unknown simulator '$simulator'"
      exit 1
      ;;
  esac
done
for tool in "${tools[@]}"; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

mkdir -p "$build"
rm -rf "$vectors"
if ! python3 "$root/tb/unit/butterfly_ref.py" "$vectors" --seed "$seed" --operations "$operations"; then
  echo "FAIL: no vectors"
  exit 1
fi

# run_bench NAME SOURCE SIMULATOR returns 0 on a pass, 1 on a reported
# failure and 2 when the bench does not build or does not finish
run_bench() {
  local name=$1 source=$2 simulator=$3
  local dir="$build/$name-$simulator"
  local files=() file
  rm -rf "$dir"
  mkdir -p "$dir"
  for file in "${modules[@]}"; do
    if [[ ! -f "$source/$file" ]]; then
      echo "missing $source/$file" > "$dir/build.log"
      return 2
    fi
    files+=("$source/$file")
  done
  files+=("$bench")

  if [[ $simulator == verilator ]]; then
    verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal --top-module butterfly_tb \
      -Mdir "$dir/obj" "${files[@]}" > "$dir/build.log" 2>&1 || return 2
    timeout 600 "$dir/obj/Vbutterfly_tb" +vectors="$vectors" > "$dir/run.log" 2>&1
  else
    # about 90 minutes for the default operations
    iverilog -g2012 -o "$dir/butterfly_tb.vvp" -s butterfly_tb "${files[@]}" > "$dir/build.log" 2>&1 || return 2
    timeout 10800 vvp -n "$dir/butterfly_tb.vvp" +vectors="$vectors" > "$dir/run.log" 2>&1
  fi

  if grep -q '^PASS' "$dir/run.log" && ! grep -qi 'error' "$dir/run.log"; then
    return 0
  fi
  if grep -q '^FAIL\|butterfly: ' "$dir/run.log"; then
    return 1
  fi
  return 2
}

status=0

for simulator in "${chosen[@]}"; do
  run_bench good "$rtl" "$simulator"
  result=$?
  dir="$build/good-$simulator"
  if [[ $result -eq 0 ]]; then
    echo "$simulator: $(grep '^PASS' "$dir/run.log")"
  else
    echo "$simulator: FAIL"
    if [[ $result -eq 2 && ! -s "$dir/run.log" ]]; then
      tail -n 25 "$dir/build.log"
    else
      tail -n 25 "$dir/run.log"
    fi
    status=1
  fi
done

if [[ -n ${BUTTERFLY_RTL:-} ]]; then
  echo "known-bad variants not run against $rtl"
  exit $status
fi

# known-bad variants, on the first simulator only
variants=0
for variant in "$root"/tests/bad/butterfly_*.patch; do
  [[ -e $variant ]] || continue
  variants=$((variants + 1))
  name=$(basename "$variant" .patch)
  copy="$build/$name/source"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/"
  if ! patch -s -p1 -d "$copy" < "$variant"; then
    echo "$name: FAIL (patch does not apply)"
    status=1
    continue
  fi
  run_bench "$name" "$copy/rtl" "${chosen[0]}"
  result=$?
  log="$build/$name-${chosen[0]}/run.log"
  case $result in
    0)
      echo "$name: FAIL (bad variant passed)"
      status=1
      ;;
    1)
      echo "$name: caught, $(grep -m 1 '^line\|butterfly: \|^FAIL' "$log")"
      ;;
    *)
      echo "$name: FAIL (bench did not build or finish, see $build/$name-${chosen[0]})"
      status=1
      ;;
  esac
done

if [[ $variants -eq 0 ]]; then
  echo "FAIL: no known-bad variants in tests/bad"
  status=1
fi

exit $status
