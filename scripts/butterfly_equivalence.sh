#!/usr/bin/env bash
# usage: butterfly_equivalence.sh [reference commit]
# The reference defaults to release 1.0. BUTTERFLY_RTL points at another copy
# of rtl/, for example a patched one.
set -uo pipefail
cd "$(dirname "$0")/.."

reference=${1:-a952b73}
rtl=${BUTTERFLY_RTL:-rtl}
work=${PROOF_WORK:-build/proof}/butterfly-equivalence
proof=tests/proof
modules=(butterfly partial_product_tree product_compressor booth_rows booth_encoder carry_save_adder
         prefix_adder product_adder shift_saturate clock_gate)

for tool in git yosys sby yosys-abc python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
if ! git rev-parse -q --verify "$reference^{commit}" > /dev/null; then
  echo "FAIL: no commit $reference"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# both copies, every module of the reference renamed
for module in "${modules[@]}"; do
  if ! cat "$rtl/$module.sv" >> "$work/design.sv"; then
    echo "FAIL: no $rtl/$module.sv"
    exit 1
  fi
  if ! git show "$reference:rtl/$module.sv" >> "$work/reference.sv"; then
    echo "FAIL: no rtl/$module.sv at $reference"
    exit 1
  fi
done
names=$(grep -oE "^module +[A-Za-z0-9_]+" "$work/reference.sv" | awk '{print $2}' | paste -sd '|')
sed -i -E "s/\b($names)\b/\1_reference/g" "$work/reference.sv"

# run_proof VALUE builds the miter for one TAKES_PRODUCT and prints the verdict
run_proof() {
  local value=$1 directory=$work/takes-product-$1 start verdict failed
  start=$(date +%s)
  mkdir -p "$directory"
  cp "$work"/*.sv "$proof"/butterfly_* "$proof"/cells.v "$proof"/clock_enables.py "$directory/"
  sed -i "s/-G TAKES_PRODUCT=1 /-G TAKES_PRODUCT=$value /" "$directory/butterfly_prepare.ys"
  if ! (cd "$directory" && yosys -q -l butterfly_prepare.log butterfly_prepare.ys > /dev/null \
        && python3 clock_enables.py miter.json miter_enables.json > clock_enables.log); then
    echo "TAKES_PRODUCT=$value: FAIL, the miter could not be built, see $directory"
    return 1
  fi
  (cd "$directory" && sby -f butterfly_equivalence.sby > butterfly_equivalence.log 2>&1)
  verdict=$(grep -o "DONE ([A-Z]*" "$directory/butterfly_equivalence.log" | tail -1 | cut -c7-)
  failed=$(grep -oE "failed assertion butterfly_check\.[a-z0-9_]+ .* step [0-9]+" \
           "$directory/butterfly_equivalence.log" | head -1 | sed -E 's/.*\.([a-z0-9_]+) .* step /\1 differs in cycle /')
  case $verdict in
    PASS) echo "TAKES_PRODUCT=$value: PASS after $(( $(date +%s) - start )) s, see $directory" ;;
    FAIL) echo "TAKES_PRODUCT=$value: FAIL after $(( $(date +%s) - start )) s, ${failed:-no trace}, see $directory" ;;
    *) echo "TAKES_PRODUCT=$value: FAIL after $(( $(date +%s) - start )) s, ${verdict:-no verdict}, see $directory" ;;
  esac
  [ "$verdict" = PASS ]
}

# the two proofs run side by side
jobs=()
for value in 1 0; do
  run_proof "$value" > "$work/takes-product-$value.verdict" &
  jobs+=("$!:$work/takes-product-$value.verdict")
done

status=0
for job in "${jobs[@]}"; do
  wait "${job%%:*}" || status=1
  cat "${job#*:}"
done

if [ $status -ne 0 ]; then
  echo "FAIL: the butterfly is not proven equal to its version at $reference"
  exit 1
fi
echo "PASS: the butterfly equals its version at $reference at its ports"
