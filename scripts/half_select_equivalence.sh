#!/usr/bin/env bash
# usage: half_select_equivalence.sh [reference commit]
# The reference defaults to release 1.1. HALF_SELECT_RTL points at another
# copy of rtl/, for example a patched one.
set -uo pipefail
cd "$(dirname "$0")/.."

reference=${1:-9ecf742}
rtl=${HALF_SELECT_RTL:-rtl}
work=${PROOF_WORK:-build/proof}/half-select-equivalence
proof=tests/proof
limit=${HALF_SELECT_TIMEOUT:-600}
boxed=(butterfly partial_product_tree product_compressor booth_rows booth_encoder carry_save_adder
       prefix_adder product_adder shift_saturate clock_gate)
models=(fakeregfile_128x64 fakeram_256x128 ICGx1_ASAP7_75t_R)

for tool in git yosys python3 patch timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
if ! git rev-parse -q --verify "$reference^{commit}" > /dev/null; then
  echo "FAIL: no commit $reference"
  exit 1
fi
if ! files=$(python3 scripts/design_files.py) || [ -z "$files" ]; then
  echo "FAIL: no design files in design.json"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work/reference" "$work/current" "$work/models"
work=$(realpath "$work")

# both designs
for file in $files; do
  name=$(basename "$file")
  if ! cp "$rtl/$name" "$work/current/$name"; then
    echo "FAIL: no $rtl/$name"
    exit 1
  fi
  if ! git show "$reference:rtl/$name" > "$work/reference/$name"; then
    echo "FAIL: no rtl/$name at $reference"
    exit 1
  fi
done
for model in "${models[@]}"; do
  if ! cp "$rtl/models/$model.sv" "$work/models/"; then
    echo "FAIL: no $rtl/models/$model.sv"
    exit 1
  fi
done

# a black box stands for both designs only if its files are the same in both
for module in "${boxed[@]}"; do
  if ! cmp -s "$work/current/$module.sv" "$work/reference/$module.sv"; then
    echo "FAIL: $rtl/$module.sv differs from $reference, so the butterfly cannot be a black box"
    exit 1
  fi
done

# the release's sequencer brings out the selects that its cdeq_engine formed
if ! patch -s --fuzz=0 -p2 -d "$work/reference" < "$proof/half_select_release_ports.patch"; then
  echo "FAIL: the release ports patch does not apply to rtl/pass_sequencer.sv at $reference"
  exit 1
fi

# the reset-entry changes of commits 8b02731 and 3072272 alter the ports at reset
# entry, so the release gets them too
for reset_entry in 8b02731 3072272; do
  if ! git diff "$reset_entry^" "$reset_entry" -- rtl > "$work/reset_entry.patch" \
     || ! [ -s "$work/reset_entry.patch" ] \
     || ! patch -s --fuzz=0 -p2 -d "$work/reference" < "$work/reset_entry.patch"; then
    echo "FAIL: the reset-entry change of commit $reset_entry does not apply at $reference"
    exit 1
  fi
done

# run_proof BUTTERFLIES proves both levels at one package value and prints a verdict for each
run_proof() {
  local value=$1 directory=$work/b$1 failed=0 side level name start seconds result found unproven copies boxes first
  mkdir -p "$directory"
  cp -r "$work/reference" "$work/current" "$work/models" "$proof"/half_select_*.ys "$directory/"
  for side in reference current; do
    sed -i -E "s/parameter int BUTTERFLIES = [0-9]+;/parameter int BUTTERFLIES = $value;/" "$directory/$side/cdeq_pkg.sv"
    if ! grep -q "parameter int BUTTERFLIES = $value;" "$directory/$side/cdeq_pkg.sv"; then
      echo "B=$value: FAIL, the $side package does not set BUTTERFLIES"
      return 1
    fi
    {
      echo "$side/cdeq_pkg.sv"
      for file in $files; do
        [ "$(basename "$file")" = cdeq_pkg.sv ] || echo "$side/$(basename "$file")"
      done
      for model in "${models[@]}"; do
        echo "models/$model.sv"
      done
    } > "$directory/${side}_engine.f"
    printf '%s\n' "$side/cdeq_pkg.sv" "$side/bin_table.sv" "$side/pass_sequencer.sv" > "$directory/${side}_sequencer.f"
  done
  {
    printf 'current/%s.sv\n' "${boxed[@]}"
    printf 'models/%s.sv\n' "${models[@]}"
  } > "$directory/boxes.f"

  for level in sequencer:pass_sequencer engine:cdeq_engine; do
    name=${level#*:}
    level=${level%:*}
    start=$(date +%s)
    (cd "$directory" && timeout "$limit" yosys -q -l "half_select_$level.log" "half_select_$level.ys" > /dev/null 2>&1)
    result=$?
    found=$(grep -oE "Found [0-9]+ [$]equiv cells" "$directory/${level}_status.txt" 2> /dev/null | grep -oE "[0-9]+")
    unproven=$(grep -oE "[0-9]+ are unproven" "$directory/${level}_status.txt" 2> /dev/null | grep -oE "[0-9]+")
    copies=$(grep -oE "^[0-9]+ objects" "$directory/${level}_copies.txt" 2> /dev/null | grep -oE "[0-9]+")
    first=$(grep -E "^ +Unproven [$]equiv " "$directory/${level}_status.txt" 2> /dev/null | awk '{print $4}' \
            | sed -E 's/^\\//; s/_gold$//' | awk '!seen[$0]++' | head -3 | paste -sd ' ')
    seconds=$(( $(date +%s) - start ))
    if [ $result -eq 124 ]; then
      echo "B=$value $name: FAIL after $seconds s, time-out, see $directory"
      failed=1
    elif [ -n "$unproven" ] && [ "$unproven" -gt 0 ]; then
      echo "B=$value $name: FAIL after $seconds s, $unproven of $found bits unproven, among them $first, see $directory"
      failed=1
    elif [ $result -ne 0 ] || [ -z "$found" ] || [ "$unproven" != 0 ] \
         || ! grep -q "Equivalence successfully proven" "$directory/${level}_status.txt"; then
      echo "B=$value $name: FAIL after $seconds s, no verdict from yosys, see $directory"
      failed=1
    elif [ "$copies" != 17 ]; then
      echo "B=$value $name: FAIL after $seconds s, ${copies:-no} copies compared instead of 17, see $directory"
      failed=1
    else
      echo "B=$value $name: PASS after $seconds s, $found bits proven, the 17 copies among them"
    fi
  done

  boxes=$(grep -oE "^[0-9]+ objects" "$directory/engine_boxes.txt" 2> /dev/null | grep -oE "[0-9]+")
  [ $failed -eq 0 ] && echo "B=$value: ${boxes:-no} macros, clock gates and butterflies cut to ports that both designs share"
  [ $failed -eq 0 ]
}

# the two package values side by side
jobs=()
for value in 4 2; do
  run_proof "$value" > "$work/b$value.verdict" &
  jobs+=("$!:$work/b$value.verdict")
done

status=0
for job in "${jobs[@]}"; do
  wait "${job%%:*}" || status=1
  cat "${job#*:}"
done

if [ $status -ne 0 ]; then
  echo "FAIL: the design is not proven equal to its version at $reference"
  exit 1
fi
echo "PASS: at B = 4 and 2, cdeq_engine equals its version at $reference at its ports and every signal named alike,"
echo "pass_sequencer at its outputs, and every copy the select that it replaces, in every cycle from a common start"
