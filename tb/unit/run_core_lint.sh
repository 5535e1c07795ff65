#!/usr/bin/env bash
# Lint and generic synthesis of cdeq_engine, cell counts at B = 4 and B = 2,
# and the elaboration check, which must stop both tools at B = 3.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${CORE_WORK:-/var/cache/cdeq/work-core}/lint
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
status=0

for tool in verilator yosys; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
for file in fakeregfile_128x64.lib fakeram_256x128.lib asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; do
  if [ ! -f "$liberty/$file" ]; then
    echo "FAIL: $liberty/$file not found"
    exit 1
  fi
done

# copy_rtl DIR B, a copy of rtl/ with the package set to B butterflies
copy_rtl() {
  rm -rf "$1"
  mkdir -p "$1"
  cp -r "$root/rtl" "$1/"
  sed -i "s/parameter int BUTTERFLIES = [0-9]*;/parameter int BUTTERFLIES = $2;/" "$1/rtl/cdeq_pkg.sv"
  grep -q "parameter int BUTTERFLIES = $2;" "$1/rtl/cdeq_pkg.sv"
}

sources() {
  echo "$1/rtl/cdeq_pkg.sv"
  ls "$1"/rtl/*.sv | grep -v '/cdeq_pkg.sv$'
}

mkdir -p "$work"

verilator --lint-only -Wall --top-module cdeq_engine "$root/tb/unit/core_lint.vlt" \
  $(sources "$root") "$root"/rtl/models/*.sv > "$work/lint.log" 2>&1
if [ $? -eq 0 ] && ! grep -q "%Warning\|%Error" "$work/lint.log"; then
  echo "lint: pass"
else
  echo "lint: FAIL"
  grep "%Warning\|%Error" "$work/lint.log" | head -20
  status=1
fi

for butterflies in 4 2; do
  dir="$work/b$butterflies"
  if ! copy_rtl "$dir" "$butterflies"; then
    echo "synth B = $butterflies: FAIL (package not set)"
    status=1
    continue
  fi
  cat > "$dir/synth.ys" << SCRIPT
read_liberty -lib $liberty/fakeregfile_128x64.lib
read_liberty -lib $liberty/fakeram_256x128.lib
read_liberty -lib $liberty/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_slang $(sources "$dir" | tr '\n' ' ') --top cdeq_engine
hierarchy -check -top cdeq_engine
chformal -remove
synth -top cdeq_engine
tee -o $dir/stat.txt stat
SCRIPT
  yosys -q -s "$dir/synth.ys" > "$dir/synth.log" 2>&1
  cells=$(awk '/ cells$/ {print $1; exit}' "$dir/stat.txt" 2> /dev/null)
  if [ -n "$cells" ] && grep -q " 8 *fakeregfile_128x64$" "$dir/stat.txt" && grep -q " 2 *fakeram_256x128$" "$dir/stat.txt"; then
    echo "synth B = $butterflies: pass, $cells cells"
  else
    echo "synth B = $butterflies: FAIL (log in $dir/synth.log)"
    status=1
  fi
done

# B = 3 must stop elaboration in both tools
dir="$work/b3"
if copy_rtl "$dir" 3; then
  if verilator --lint-only --top-module cdeq_engine $(sources "$dir") "$dir"/rtl/models/*.sv > "$dir/verilator.log" 2>&1; then
    echo "B = 3 verilator: FAIL (elaborated)"
    status=1
  elif grep -q "only 2 and 4 are supported" "$dir/verilator.log"; then
    echo "B = 3 verilator: stopped"
  else
    echo "B = 3 verilator: FAIL (stopped for another reason)"
    status=1
  fi
  if yosys -p "read_liberty -lib $liberty/fakeregfile_128x64.lib; read_liberty -lib $liberty/fakeram_256x128.lib; read_liberty -lib $liberty/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; read_slang $(sources "$dir" | tr '\n' ' ') --top cdeq_engine" > "$dir/yosys.log" 2>&1; then
    echo "B = 3 yosys: FAIL (elaborated)"
    status=1
  elif grep -q "only 2 and 4 are supported" "$dir/yosys.log"; then
    echo "B = 3 yosys: stopped"
  else
    echo "B = 3 yosys: FAIL (stopped for another reason)"
    status=1
  fi
else
  echo "B = 3: FAIL (package not set)"
  status=1
fi

exit $status
