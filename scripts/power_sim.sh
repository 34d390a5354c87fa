#!/bin/bash
set -euo pipefail

stage=${POWER_STAGE:?}
final=${POWER_FINAL:?}
out=${POWER_BUILD:?}
idle_report=${POWER_IDLE_REPORT:-8000}
idle_quiet=${POWER_IDLE_QUIET:-4000}
mkdir -p "$out"
odb=$stage/$final.odb
[ -f "$odb" ] || { echo "FAIL no database $odb"; exit 1; }

# netlist of the database, and cell models for it
start=$(date +%s)
POWER_ODB=$odb POWER_NETLIST=$out/netlist.v \
  openroad -no_init -no_splash -exit -threads 1 scripts/power_netlist.tcl > "$out/netlist.log" 2>&1 ||
  { tail -5 "$out/netlist.log"; echo "FAIL netlist of $odb"; exit 1; }
# the functions are those of the kit's typical views (every corner has the same)
cell_libs=()
for vt in $VT_LIST; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    cell_libs+=("$LIB_DIR"/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*)
  done
done
python3 scripts/power_cells.py "$out/netlist.v" "$out/power_cells.v" "${cell_libs[@]}"

# nets to cell pins, and a copy of the netlist that counts every net's toggles
POWER_ODB=$odb POWER_PINS=$out/net_pins.txt \
  openroad -no_init -no_splash -exit -threads 1 scripts/power_net_pins.tcl > "$out/net_pins.log" 2>&1 ||
  { tail -5 "$out/net_pins.log"; echo "FAIL net pins of $odb"; exit 1; }
python3 scripts/power_monitor.py "$out/netlist.v" "$out/net_pins.txt" "$out/netlist_counted.v" "$out/net_names.txt"

# build $1 from the remaining arguments, skipped when no source has changed
build() {
  local name=$1
  shift
  local key
  key=$( { cat "$@"; echo "$VERILATOR_OPTIONS"; } | sha256sum | cut -c1-32)
  if [ -x "$out/$name/sim" ] && [ "$(cat "$out/$name/key" 2>/dev/null)" = "$key" ]; then
    echo "$name model up to date"
    return
  fi
  rm -rf "${out:?}/$name"
  local start
  start=$(date +%s)
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -j "${POWER_JOBS:-4}" --build-jobs "${POWER_JOBS:-4}" -Itests/gate/power -Mdir "$out/$name" -o sim $VERILATOR_OPTIONS "$@" \
      > "$out/$name.log" 2>&1; then
    tail -20 "$out/$name.log"
    echo "FAIL $name model did not build, see $out/$name.log"
    exit 1
  fi
  echo "$key" > "$out/$name/key"
  echo "$name model built in $(( $(date +%s) - start )) s"
}

read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
VERILATOR_OPTIONS="--top-module havant_sltx_tb" build bench \
  "${rtl[@]}" tb/macros/*.sv tb/ahb_master.sv tb/stream_check.sv tb/havant_sltx_tb.sv \
  tests/gate/power/stimulus.svh tests/gate/power/power_window.sv

# the SRAM models, without the clock gate's (the netlist has its own cell)
mapfile -t macros < <(ls tb/macros/*.sv | grep -v '/ICG')
VERILATOR_OPTIONS="--top-module power_replay" build replay \
  "$out/power_cells.v" "${macros[@]}" "$out/netlist_counted.v" \
  tests/gate/power/stimulus.svh tests/gate/power/power_replay.sv scripts/power_count.cpp

declare -A options=(
  [full]="+case=workload +power_after_re=24000 +power_cycles=4000"
  [partial]="+case=partial +ready_one_in=4 +power_after_re=840 +power_cycles=6720"
  [idle]="+case=idle +max_cycles=2000000 +power_after_rssi=27 +power_cycles=$((idle_report + idle_quiet))"
)

# one load: bench on the RTL, then the netlist over the same inputs
run_load() {
  local load=$1
  local start
  start=$(date +%s)
  # shellcheck disable=SC2086
  "$out/bench/sim" ${options[$load]} +power_stimulus="$out/$load.stim" > "$out/${load}_bench.log" 2>&1 || true
  local bench_seconds=$(( $(date +%s) - start ))
  local window
  window=$(grep "^POWER WINDOW start" "$out/${load}_bench.log" || true)
  if [ -z "$window" ] || grep -q "BENCH FAIL" "$out/${load}_bench.log"; then
    echo "bench failed" > "$out/${load}_status.txt"
    return
  fi
  echo "$window" | sed 's/^POWER WINDOW //' > "$out/${load}_window.txt"
  local start_ns end_ns
  start_ns=$(echo "$window" | awk '{print $4}')
  end_ns=$(echo "$window" | awk '{print $6}')
  if [ "$load" = idle ]; then
    awk -v a="$start_ns" -v b="$end_ns" -v n="$idle_report" -v p="$period" \
      'BEGIN {m = a + n * p; printf "idle_report %.3f %.3f\nidle_quiet %.3f %.3f\n", a, m, m, b}' > "$out/${load}_windows.txt"
  else
    echo "$load $start_ns $end_ns" > "$out/${load}_windows.txt"
  fi
  start=$(date +%s)
  "$out/replay/sim" +power_stimulus="$out/$load.stim" +power_end_ns="$end_ns" \
    +power_windows="$out/${load}_windows.txt" +power_counts="$out/counts" > "$out/${load}_replay.log" 2>&1 || true
  local replay_seconds=$(( $(date +%s) - start ))
  local expected seen
  expected=$(grep "^POWER HASH" "$out/${load}_bench.log" || true)
  seen=$(grep "^POWER HASH" "$out/${load}_replay.log" || true)
  if [ -z "$seen" ] || [ "$seen" != "$expected" ]; then
    echo "netlist outputs differ from the RTL ($seen against $expected)" > "$out/${load}_status.txt"
    return
  fi
  echo "ok bench ${bench_seconds} s netlist ${replay_seconds} s" > "$out/${load}_status.txt"
}

# clk period of the bench, ns
period=0.9042
rm -f "$out"/counts_*.txt "$out"/*_activity.tcl
for load in full partial idle; do
  rm -f "$out/${load}_window.txt" "$out/${load}_status.txt"
  run_load $load &
done
wait

# activity of each window
activity() {
  local name=$1
  python3 scripts/power_activity.py "$out/counts_$name.txt" "$out/net_names.txt" "$out/net_pins.txt" \
    "$out/${name}_activity.tcl" "$out/${name}_nets.txt" > "$out/${name}_activity.log" 2>&1 ||
    { cat "$out/${name}_activity.log"; echo "FAIL activity of $name"; return 1; }
  echo "  $(head -1 "$out/${name}_activity.log")"
}

failed=0
for load in full partial idle; do
  status=$(cat "$out/${load}_status.txt" 2>/dev/null || echo "no status")
  if [ "${status%% *}" != ok ]; then
    echo "FAIL $load: $status, see $out/${load}_bench.log and $out/${load}_replay.log"
    failed=1
    continue
  fi
  echo "$load: window $(cat "$out/${load}_window.txt"), $status"
  while read -r name _; do
    activity "$name" || failed=1
  done < "$out/${load}_windows.txt"
done
echo "power_sim done in $(( $(date +%s) - start )) s"
exit $failed
