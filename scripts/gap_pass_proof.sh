#!/usr/bin/env bash
# usage: gap_pass_proof.sh [mutant patch] [lane harness patch]
# The sequencer of the mutant differs only in the controls of a slot without
# an operation, and no such control reaches a result that is written.
set -uo pipefail
cd "$(dirname "$0")/.."

mutant_patch=$(realpath "${1:-tests/proof/gap_pass_hold.patch}")
harness_patch=${2:+$(realpath "$2")}
steps=${GAP_PASS_STEPS:-sequencer lanes}
work=${PROOF_WORK:-build/proof}/gap-pass
proof=tests/proof

for tool in yosys sby python3 patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
if ! grep -q "parameter int BUTTERFLIES = 4;" rtl/cdeq_pkg.sv; then
  echo "FAIL: the lane harness is written for B = 4"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"

# patch writes through no symbolic link, and build/ usually is one
work=$(realpath "$work")
cp rtl/cdeq_pkg.sv rtl/bin_table.sv rtl/pass_sequencer.sv rtl/twiddle_rom.sv rtl/factor_stage.sv \
   rtl/booth_encoder.sv rtl/booth_rows.sv rtl/carry_save_adder.sv rtl/prefix_adder.sv \
   rtl/partial_product_tree.sv rtl/product_compressor.sv rtl/product_adder.sv rtl/shift_saturate.sv \
   rtl/butterfly.sv rtl/clock_gate.sv "$work/"
cp "$proof"/*.sv "$proof"/*.v "$proof"/*.ys "$proof"/*.sby "$proof"/*.py "$work/"

# mutant of the current pass_sequencer
if ! patch -s -p2 -o "$work/mutant.sv" "$work/pass_sequencer.sv" < "$mutant_patch"; then
  echo "FAIL: the mutant patch does not apply to rtl/pass_sequencer.sv"
  exit 1
fi
sed -i 's/^module pass_sequencer$/module pass_sequencer_mutant/' "$work/mutant.sv"
if ! grep -q "^module pass_sequencer_mutant$" "$work/mutant.sv"; then
  echo "FAIL: no module pass_sequencer_mutant"
  exit 1
fi
if [ -n "$harness_patch" ] && ! patch -s -p3 -d "$work" < "$harness_patch"; then
  echo "FAIL: the harness patch does not apply"
  exit 1
fi

for step in $steps; do
  if [ "$step" != sequencer ] && [ "$step" != lanes ]; then
    echo "FAIL: unknown step $step"
    exit 1
  fi
done

# run_sby DIRECTORY NAME LABEL prints the verdict and returns 0 on a proof
run_sby() {
  local directory=$1 name=$2 label=$3 start verdict
  start=$(date +%s)
  (cd "$directory" && sby -f "$name.sby" > "$name.log" 2>&1)
  verdict=$(grep -o "DONE ([A-Z]*" "$directory/$name.log" | tail -1 | cut -c7-)
  echo "$label: ${verdict:-no verdict} after $(( $(date +%s) - start )) s, see $directory/$name.log"
  [ "$verdict" = "PASS" ]
}

# lane_model PAIR builds the x-propagation model of one butterfly pair
lane_model() {
  local directory=$work/pair$1
  mkdir -p "$directory"
  cp "$work"/*.sv "$work"/*.v "$work"/*.ys "$work"/*.sby "$work"/*.py "$directory/"
  sed -i "s/-G PAIR=0 /-G PAIR=$1 /" "$directory/lane_prepare.ys"
  (cd "$directory" && yosys -q -l lane_prepare.log lane_prepare.ys > /dev/null \
     && python3 clock_enables.py lane.json lane_enables.json > clock_enables.log \
     && yosys -q -l lane_xprop.log lane_xprop.ys > /dev/null)
}

# the proofs run side by side; the pairs share only the sequencer
jobs=()
for step in $steps; do
  case $step in
    sequencer)
      run_sby "$work" sequencer sequencer > "$work/sequencer.verdict" &
      jobs+=("$!:$work/sequencer.verdict")
      ;;
    lanes)
      for pair in 0 1; do
        (
          if ! lane_model "$pair"; then
            echo "lanes, pair $pair: the model could not be built, see $work/pair$pair"
            exit 1
          fi
          run_sby "$work/pair$pair" lanes "lanes, pair $pair"
        ) > "$work/pair$pair.verdict" &
        jobs+=("$!:$work/pair$pair.verdict")
      done
      ;;
  esac
done

status=0
for job in "${jobs[@]}"; do
  wait "${job%%:*}" || status=1
  cat "${job#*:}"
done

if [ $status -ne 0 ]; then
  echo "FAIL: the gap-end mutant is not proven equivalent"
  exit 1
fi
echo "PASS: the gap-end mutant is equivalent to the design"
