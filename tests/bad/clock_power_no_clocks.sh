#!/usr/bin/env bash
# a mode without its clocks gives no clock network, and the clock power must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

signoff_dir=${SIGNOFF_DIR:-build/signoff/cdeq_engine}
work=${CHECK_WORK:-build/checks}/clock-power-bad
rm -rf "$work"
mkdir -p "$work"/signoff/{layout,parasitics,power,activity}
for file in layout/final.odb parasitics/TT.spef power/mode.sdc power/ports.sdc activity/activity.tcl; do
  if [ ! -f "$signoff_dir/$file" ]; then
    echo "FAIL: no $file in $signoff_dir"
    exit 1
  fi
done
for file in layout/final.odb parasitics/TT.spef power/ports.sdc activity/activity.tcl; do
  ln -s "$(realpath "$signoff_dir/$file")" "$work/signoff/$file"
done
grep -v -E '^(create_clock|set_propagated_clock|set_clock_)' "$signoff_dir/power/mode.sdc" | grep -v -E 'get_clocks' > "$work/signoff/power/mode.sdc"

CLOCK_POWER_DB=$work/signoff/layout/final.odb CLOCK_POWER_SPEF=$work/signoff/parasitics/TT.spef CLOCK_POWER_CORNER=TT \
  CLOCK_POWER_SIGNOFF_DIR=$work/signoff CLOCK_POWER_OUT=$work/TT.tsv \
  openroad -exit -no_init -no_splash -threads 2 scripts/clock_power.tcl > "$work/no_clocks.log" 2>&1
status=$?
grep -E '^(MISS|clock-power)' "$work/no_clocks.log"
if [ $status -ne 1 ] || ! grep -q "^MISS: the clock group draws no power" "$work/no_clocks.log"; then
  echo "FAIL: clock_power.tcl exited $status without clocks, without the miss; see $work/no_clocks.log"
  exit 1
fi
echo "PASS: clock_power.tcl rejects a mode without clocks"
