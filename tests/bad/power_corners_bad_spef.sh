#!/usr/bin/env bash
# a sign-off folder without its SS parasitics, or with a cut SPEF, must fail the SS power
set -uo pipefail
cd "$(dirname "$0")/../.."

signoff_dir=${SIGNOFF_DIR:-build/signoff/cdeq_engine}
work=${CHECK_WORK:-build/checks}/power-corners-bad
rm -rf "$work"
mkdir -p "$work"/signoff/{layout,parasitics,power,activity}
for file in layout/final.odb parasitics/SS.spef power/ports.sdc activity/activity.tcl; do
  if [ ! -f "$signoff_dir/$file" ]; then
    echo "FAIL: no $file in $signoff_dir"
    exit 1
  fi
done
for file in layout/final.odb power/ports.sdc activity/activity.tcl; do
  ln -s "$(realpath "$signoff_dir/$file")" "$work/signoff/$file"
done

failed=0

# expect NAME PATTERN: the SS power on the folder exits 1 with a miss matching PATTERN
expect() {
  local name=$1 pattern=$2
  POWER_SIGNOFF_DIR=$work/signoff POWER_CORNER=SS POWER_WORK=$work/$name \
    openroad -exit -no_init -no_splash -threads 2 scripts/power_corners.tcl > "$work/$name.log" 2>&1
  local status=$?
  grep -E '^(MISS|power-corners)' "$work/$name.log"
  if [ $status -ne 1 ] || ! grep -q -- "$pattern" "$work/$name.log"; then
    echo "FAIL: power_corners.tcl exited $status on $name, without a miss matching '$pattern'; see $work/$name.log"
    failed=1
  else
    echo "PASS: power_corners.tcl rejects $name"
  fi
}

expect missing_spef "^MISS: no file .*/parasitics/SS.spef"

# the header alone, which the reader rejects
sed '/^\*NAME_MAP/,$d' "$signoff_dir/parasitics/SS.spef" > "$work/signoff/parasitics/SS.spef"
expect header_spef "^MISS: reading the SS inputs failed: STA-"

# the run's SPEF up to the end of its first net, so that the read passes
sed '/^\*END/q' "$signoff_dir/parasitics/SS.spef" > "$work/signoff/parasitics/SS.spef"
expect one_net_spef "^MISS: [0-9]* loaded nets have no parasitics"

exit "$failed"
