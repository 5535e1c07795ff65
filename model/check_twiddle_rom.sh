#!/bin/bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rom=$(realpath "${1:-$root/rtl/twiddle_rom.sv}")
work=${CDEQ_WORK:-/var/cache/cdeq/work-model}/twiddle_rom.$$
mkdir -p "$work"
trap 'rm -rf "$work"' EXIT
status=0

fail() {
    echo "FAIL: $*"
    status=1
}

for tool in python3 iverilog vvp verilator yosys; do
    command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ -f "$rom" ] || { echo "FAIL: $rom not found"; exit 1; }

python3 "$root/model/cdeq_model.py" --write-twiddle-expected "$work/expected.hex" || { echo "FAIL: model"; exit 1; }

# icarus
if iverilog -g2012 -Wall -o "$work/icarus.vvp" "$root/model/twiddle_rom_tb.sv" "$rom" > "$work/icarus.log" 2>&1 \
    && timeout 60 vvp -n "$work/icarus.vvp" "+expected=$work/expected.hex" >> "$work/icarus.log" 2>&1; then
    grep -q '^PASS: twiddle_rom matches' "$work/icarus.log" || fail "icarus: $(grep -m1 -E 'FAIL|mismatch' "$work/icarus.log")"
else
    fail "icarus did not run"
fi
sed 's/^/icarus: /' "$work/icarus.log" | grep -E 'PASS|FAIL|mismatch|error' | head -4

# verilator
if timeout 600 verilator --binary -j 2 -Wall -Wno-DECLFILENAME --top-module twiddle_rom_tb -Mdir "$work/obj" "$root/model/twiddle_rom_tb.sv" "$rom" > "$work/verilator.log" 2>&1 \
    && timeout 60 "$work/obj/Vtwiddle_rom_tb" "+expected=$work/expected.hex" >> "$work/verilator.log" 2>&1; then
    grep -q '^PASS: twiddle_rom matches' "$work/verilator.log" || fail "verilator: $(grep -m1 -E 'FAIL|mismatch' "$work/verilator.log")"
else
    fail "verilator did not run"
    grep -m5 -E '%(Error|Warning)' "$work/verilator.log"
fi
sed 's/^/verilator: /' "$work/verilator.log" | grep -E 'PASS|FAIL|mismatch' | head -4

# yosys
if timeout 600 yosys -q -l "$work/yosys.log" -p "read_slang $rom; synth -top twiddle_rom; stat" > /dev/null 2>&1; then
    cells=$(grep -E '^ +[0-9]+ +cells$' "$work/yosys.log" | tail -1 | awk '{print $1}')
    [ -n "$cells" ] || fail "yosys: no cell count in the statistics"
    echo "yosys: synthesized, $cells cells"
else
    fail "yosys synthesis failed"
    grep -m5 -i error "$work/yosys.log"
fi

[ $status -eq 0 ] && echo "twiddle_rom check passed: $rom"
exit $status
