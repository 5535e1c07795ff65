#!/usr/bin/env bash
# usage: write_mask_proof.sh
# WRITE_MASK_RTL points at another copy of rtl/, for example a patched one.
# A bank on the compute port writes whole words only, so a mask bit of a
# compute write forced to 1 changes nothing; while the bank does not write,
# the register file ignores its mask.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${WRITE_MASK_RTL:-rtl}
work=${PROOF_WORK:-build/proof}/write-mask
proof=tests/proof
limit=${WRITE_MASK_TIMEOUT:-360}
models=(fakeregfile_128x64 fakeram_256x128)

for tool in yosys sby yosys-smtbmc yices-smt2 python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
if ! grep -q "parameter int BUTTERFLIES = 4;" "$rtl/cdeq_pkg.sv"; then
  echo "FAIL: $rtl/cdeq_pkg.sv does not set BUTTERFLIES to 4"
  exit 1
fi
if ! files=$(python3 scripts/design_files.py) || [ -z "$files" ]; then
  echo "FAIL: no design files in design.json"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# sources
for file in $files; do
  if ! cp "$rtl/$(basename "$file")" "$work/"; then
    echo "FAIL: no $rtl/$(basename "$file")"
    exit 1
  fi
  basename "$file" >> "$work/engine.f"
done
for model in "${models[@]}"; do
  if ! cp "$rtl/models/$model.sv" "$work/"; then
    echo "FAIL: no $rtl/models/$model.sv"
    exit 1
  fi
  echo "$model.sv" >> "$work/engine.f"
done
for file in write_mask_prepare.ys write_mask_check.sv write_mask.sby cells.v clock_enables.py; do
  if ! cp "$proof/$file" "$work/"; then
    echo "FAIL: no $proof/$file"
    exit 1
  fi
done

# model, with the write crossbar's clock gates turned into enables
start=$(date +%s)
if ! (cd "$work" && timeout "$limit" yosys -q -l prepare.log write_mask_prepare.ys > /dev/null 2>&1 \
      && python3 clock_enables.py engine.json engine_enables.json > clock_enables.log 2>&1 \
      && yosys -q -l enables.log -p "read_json engine_enables.json; hierarchy -top cdeq_engine; write_rtlil engine.il" \
         > /dev/null 2>&1); then
  echo "FAIL: the model could not be built, see $work"
  exit 1
fi
cut=$(grep -oE "^[0-9]+ objects" "$work/cut.txt" | grep -oE "[0-9]+")
gates=$(grep -oE "[0-9]+ gates" "$work/clock_enables.log" | grep -oE "[0-9]+")
if [ "$gates" != 4 ]; then
  echo "FAIL: ${gates:-no} clock gates in the model, expected the write crossbar's 4, see $work"
  exit 1
fi
echo "model: ${cut:-no} instances cut, the write crossbar's 4 clock gates as enables, $(( $(date +%s) - start )) s"

depth=$(awk '$1 == "depth" { print $2 }' "$work/write_mask.sby")
start=$(date +%s)
(cd "$work" && timeout "$limit" sby -f -j 4 write_mask.sby > write_mask.log 2>&1)
result=$?
seconds=$(( $(date +%s) - start ))

# verdict TASK and elapsed TASK read the task's lines of the log
verdict() {
  grep -o "\[write_mask_$1\] DONE ([A-Z]*" "$work/write_mask.log" | tail -1 | sed 's/.*(//'
}
elapsed() {
  grep "\[write_mask_$1\] summary: Elapsed clock time" "$work/write_mask.log" | grep -oE "\([0-9]+\)" | tr -d '()'
}

status=0

# prove
prove=$(verdict prove)
took=$(elapsed prove)
took=${took:-$seconds}
asserted=$(grep -cE "/bank\[[0-7]\]\.whole_word$" "$work/write_mask_prove/model/properties.txt" 2> /dev/null)
failed=$(grep -oE "failed assertion [^ ]*bank\[[0-7]\]\.whole_word at [^ ]+ step [0-9]+" "$work/write_mask.log" \
         | sed -E 's/.*(bank\[[0-7]\]\.whole_word) at [^ ]+ step ([0-9]+)/\1 at step \2/' | head -1)
# the induction counts down from the depth
step=$(grep "\[write_mask_prove\] engine_0.induction" "$work/write_mask.log" | grep -oE "induction in step [0-9]+" \
       | tail -1 | grep -oE "[0-9]+$")
if [ $result -eq 124 ] || [ "$prove" = TIMEOUT ]; then
  echo "prove: FAIL after $seconds s, time-out, see $work"
  status=1
elif [ "$prove" = FAIL ] && grep -q "returned FAIL for basecase" "$work/write_mask.log" && [ -n "$failed" ]; then
  echo "prove: FAIL after $took s, counterexample to ${failed}, see $work/write_mask_prove"
  status=1
elif [ "$prove" = UNKNOWN ]; then
  echo "prove: FAIL after $took s, induction undecided at depth $depth, see $work/write_mask_prove"
  status=1
elif [ "$prove" != PASS ] || ! grep -q "successful proof by k-induction" "$work/write_mask.log" || [ -z "$step" ]; then
  echo "prove: FAIL after $took s, ${prove:-no} verdict from sby, see $work/write_mask_prove"
  status=1
elif [ "$asserted" != 8 ]; then
  echo "prove: FAIL, ${asserted:-no} bank assertions in the model instead of 8, see $work/write_mask_prove"
  status=1
else
  echo "prove: PASS after $took s, 8 banks, k-induction closed at k = $((depth - step))"
fi

# cover
cover=$(verdict cover)
took=$(elapsed cover)
covered=$(grep -cE "/reach\[[4-7]\]\.compute_write$" "$work/write_mask_cover/model/properties.txt" 2> /dev/null)
reached=$(grep -cE "summary: +reached cover statement [^ ]*reach\[[4-7]\]\.compute_write" "$work/write_mask.log")
last=$(grep -E "summary: +reached cover statement" "$work/write_mask.log" | grep -oE "step [0-9]+$" | grep -oE "[0-9]+" \
       | sort -n | tail -1)
if [ $result -eq 124 ] || [ "$cover" = TIMEOUT ]; then
  echo "cover: FAIL after $seconds s, time-out, see $work"
  status=1
elif [ "$cover" != PASS ] || [ "$reached" != 4 ] || [ "$covered" != 4 ]; then
  echo "cover: FAIL, ${cover:-no} verdict, $reached of ${covered:-no} compute writes to banks 4 to 7 reached, see $work/write_mask_cover"
  status=1
else
  echo "cover: PASS after ${took:-$seconds} s, compute writes to banks 4 to 7 reached by step $last"
fi

if [ $status -ne 0 ]; then
  echo "FAIL: a compute write with a half-word mask is not ruled out"
  exit 1
fi
echo "PASS: at B = 4 every compute write to a bank is a whole word, so a compute mask bit forced to 1"
echo "changes no bank write"
