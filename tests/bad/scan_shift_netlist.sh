# netlist_for NAME: a fresh work folder $work and the layout's netlist in $work/netlist.v
netlist_for() {
  source_db=${SCAN_SHIFT_DB:-build/flow/results/asap7/cdeq_engine/base/3_place.odb}
  chains=${SCAN_SHIFT_CHAINS:-build/flow/results/asap7/cdeq_engine/base/3_scan_chains.txt}
  work=${CHECK_WORK:-build/checks}/$1
  rm -rf "$work"
  mkdir -p "$work"
  for file in "$source_db" "$chains"; do
    if [ ! -f "$file" ]; then
      echo "FAIL: no file $file"
      exit 1
    fi
  done

  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$(realpath "$source_db")" "$work/netlist.v" > "$work/write_netlist.tcl"
  if ! openroad -exit -no_init -threads 1 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1; then
    echo "FAIL: no netlist from $source_db, see $work/write_netlist.log"
    exit 1
  fi
}
