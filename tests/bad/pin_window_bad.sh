#!/usr/bin/env bash
# a sign-off folder without its SS parasitics, an SDC whose pin window is not
# the chip's 25 ps, and crossings short of hold must each fail the pin window
set -uo pipefail
cd "$(dirname "$0")/../.."

signoff_dir=${SIGNOFF_DIR:-build/signoff/cdeq_engine}
work=${CHECK_WORK:-build/checks}/pin-window-bad
rm -rf "$work"
mkdir -p "$work"/signoff/{layout,timing/func/SS}
for file in layout/final.odb parasitics/SS.spef timing/func/SS/sta.tcl; do
  if [ ! -f "$signoff_dir/$file" ]; then
    echo "FAIL: no $file in $signoff_dir"
    exit 1
  fi
done
for file in layout/final.odb timing/func/SS/sta.tcl; do
  ln -s "$(realpath "$signoff_dir/$file")" "$work/signoff/$file"
done

failed=0

# expect NAME FOLDER SDC PATTERN: the func SS window with the BUFx2 drive exits 1 with a miss matching PATTERN
expect() {
  local name=$1 folder=$2 sdc=$3 pattern=$4
  PIN_WINDOW_SIGNOFF_DIR=$folder PIN_WINDOW_MODE=func PIN_WINDOW_CORNER=SS PIN_WINDOW_DRIVE=bufx2 \
    PIN_WINDOW_SDC=$sdc PIN_WINDOW_WORK=$work/$name \
    openroad -exit -no_init -no_splash -threads "${CHECK_THREADS:-3}" scripts/pin_window.tcl > "$work/$name.log" 2>&1
  local status=$?
  grep -E '^(MISS|pin-window)' "$work/$name.log"
  if [ $status -ne 1 ] || ! grep -q -- "$pattern" "$work/$name.log"; then
    echo "FAIL: pin_window.tcl exited $status on $name, without a miss matching '$pattern'; see $work/$name.log"
    failed=1
  else
    echo "PASS: pin_window.tcl rejects $name"
  fi
}

# edit NAME SED: a copy of the func SDC, which must differ from it
edit() {
  sed "$2" flow/cdeq_engine.func.sdc > "$work/$1.sdc"
  if cmp -s flow/cdeq_engine.func.sdc "$work/$1.sdc"; then
    echo "FAIL: the edit for $1 leaves flow/cdeq_engine.func.sdc as it is"
    failed=1
    return 1
  fi
}

expect missing_spef "$work/signoff" "" "^MISS: no file .*/parasitics/SS.spef"

if edit wide_window 's/+ 25}/+ 400}/'; then
  expect wide_window "$signoff_dir" "$work/wide_window.sdc" "^MISS: the SDC puts 400 ps of setup uncertainty on clk->cfg_clk"
fi

# 400 ps more hold margin on every path, the crossings' window left at 25 ps
if edit short_hold 's/-hold 8 /-hold 408 /; s/-hold \[expr {8 + 25}\]/-hold [expr {408 + 25}]/'; then
  expect short_hold "$signoff_dir" "$work/short_hold.sdc" "^MISS: func SS bufx2 hold clk->cfg_clk slack .*: the window ends at"
fi

exit "$failed"
