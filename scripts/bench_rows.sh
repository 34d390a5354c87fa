#!/usr/bin/env bash
# Runs every bench run of design.json on a copy of the RTL whose PARITY_ROWS
# default is set to the first argument. The sign-off bench runs the block as
# it stands, at PARITY_ROWS 1, and a bench may not override its parameters.
set -euo pipefail
cd "$(dirname "$0")/.."

rows=${1:?usage: bench_rows.sh PARITY_ROWS}
out=${BENCH_ROWS_BUILD:-build/bench_rows_$rows}
rm -rf "$out"
mkdir -p "$out/rtl"

read -r -a files <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
cp "${files[@]}" "$out/rtl/"
sed -i "s/parameter int PARITY_ROWS = 1\b/parameter int PARITY_ROWS = $rows/" "$out/rtl/havant_sltx.sv"
grep -q "parameter int PARITY_ROWS = $rows\b" "$out/rtl/havant_sltx.sv" || { echo "PARITY_ROWS default not found in havant_sltx.sv"; exit 1; }

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --Mdir "$out/obj" \
  --top-module havant_sltx_tb "$out"/rtl/*.sv tb/macros/*.sv \
  tb/ahb_master.sv tb/stream_check.sv tb/havant_sltx_tb.sv > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# four runs at a time, each judged by its last line
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
index=0
for run in "${runs[@]}"; do
  # shellcheck disable=SC2086
  "$out/obj/Vhavant_sltx_tb" $run "+period_ns=$period" > "$out/run_$index.log" 2>&1 &
  index=$((index + 1))
  if (( index % 4 == 0 )); then wait; fi
done
wait

failed=0
for index in "${!runs[@]}"; do
  last=$(grep -E "BENCH (PASS|FAIL)" "$out/run_$index.log" | tail -1 || true)
  rate=$(grep -E "^FIGURE re_beats_per_kcycle_min" "$out/run_$index.log" | awk '{print $3}' || true)
  echo "PARITY_ROWS $rows ${runs[$index]}: ${last:-no verdict}${rate:+, lowest slot $rate beats a thousand cycles}"
  [ "$last" = "BENCH PASS" ] || failed=1
  if [ -n "$rate" ] && [ "$rate" -lt 1000 ]; then failed=1; fi
done
exit $failed
