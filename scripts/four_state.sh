#!/usr/bin/env bash
set -u

netlist=
rtl_dir=
work=
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$(realpath -m "$2"); shift 2 ;;
    --rtl-dir) rtl_dir=$(realpath -m "$2"); shift 2 ;;
    --work) work=$(realpath -m "$2"); shift 2 ;;
    *) echo "MISS: unknown option $1"; exit 2 ;;
  esac
done
cd "$(dirname "$0")/.."
rtl_dir=${rtl_dir:-rtl}
work=${work:-${CHECK_WORK:-build/checks}/four-state}
mkdir -p "$work"

misses=0
miss() {
  echo "MISS: $*"
  misses=$((misses + 1))
}

for tool in iverilog vvp; do
  command -v $tool >/dev/null || miss "no $tool on PATH"
done

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sources=()
if [ -z "$netlist" ]; then
  sources+=("$rtl_dir/cdeq_pkg.sv")
  for file in "$rtl_dir"/*.sv "$rtl_dir"/models/*.sv; do
    case $(basename "$file") in
      cdeq_pkg.sv | ICGx1_ASAP7_75t_R.sv) ;;
      *) sources+=("$file") ;;
    esac
  done
  sources+=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
else
  # the kit models only the RVT flavor, so a copy of the netlist takes the
  # RVT cell of the same function for every LVT and SLVT one
  if [ -f "$netlist" ]; then
    sed -E 's/_ASAP7_75t_(SL|L)([^A-Za-z0-9_]|$)/_ASAP7_75t_R\2/g' "$netlist" > "$work/netlist_rvt.v"
    sources+=("$work/netlist_rvt.v")
  else
    miss "no netlist $netlist"
  fi
  # dff.v is the flow's own stand-in for three flip-flops of the SEQ file
  for file in "$cells"/*.v; do
    [ "$(basename "$file")" = dff.v ] || sources+=("$file")
  done
  sources+=("$rtl_dir/models/fakeram_256x128.sv" "$rtl_dir/models/fakeregfile_128x64.sv")
fi
sources+=(tb/four_state_tb.sv)

for file in "${sources[@]}"; do
  [ -f "$file" ] || miss "no file $file"
done
[ $misses -eq 0 ] || exit 1

# build and run
if ! iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" "${sources[@]}" > "$work/build.log" 2>&1; then
  grep -i error "$work/build.log" | head -20
  miss "iverilog failed, see $work/build.log"
  exit 1
fi
timeout 600 vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
status=$?
[ $status -eq 0 ] || miss "vvp exited with $status"

# every line of the log must be known
verdict=
checked=0
while IFS= read -r line; do
  if [[ $line =~ ^MISS:\ (.*)$ ]]; then
    miss "${BASH_REMATCH[1]}"
  elif [[ $line =~ ^checked\ ([0-9]+)\ clk\ cycles\ from\ cycle\ ([0-9]+)$ ]]; then
    checked=${BASH_REMATCH[1]}
    echo "$line"
  elif [[ $line =~ ^FOUR-STATE\ (PASS|FAIL)$ ]]; then
    verdict=${BASH_REMATCH[1]}
  else
    miss "unparsed line: $line"
  fi
done < "$work/run.log"

[ -n "$verdict" ] || miss "no verdict in $work/run.log"
[ "$checked" -ge 500 ] || miss "only $checked cycles checked"
[ "$verdict" != FAIL ] || [ $misses -gt 0 ] || miss "bench failed without a miss"

if [ $misses -gt 0 ]; then
  echo "four-state: FAIL, $misses misses"
  exit 1
fi
echo "four-state: PASS, no control output unknown after the resets"
