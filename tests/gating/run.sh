#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${GATING_BUILD:-build/gating}
fault=0
[ "${1:-}" = --fault ] && fault=1
mkdir -p "$out"

read -r -a rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')" ||
  { echo "FAIL no file list in design.json"; exit 1; }

# the faults put back a flush of every slice for each new tb, and clock the
# fetched beat at every advance
name=rtl
if [ $fault = 1 ]; then
  name=fault
  mkdir -p "$out/fault_rtl"
  sed 's/^  assign flush_circulant = .*;$/  assign flush_circulant = {Slices{enc_take}};/' rtl/ldpc_encoder.sv > "$out/fault_rtl/ldpc_encoder.sv"
  if cmp -s rtl/ldpc_encoder.sv "$out/fault_rtl/ldpc_encoder.sv"; then
    echo "FAIL the fault found no flush_circulant assignment in rtl/ldpc_encoder.sv"
    exit 1
  fi
  sed 's/^    \.enable      (open & m_valid & advance),$/    .enable      (advance),/' rtl/re_fetch.sv > "$out/fault_rtl/re_fetch.sv"
  if cmp -s rtl/re_fetch.sv "$out/fault_rtl/re_fetch.sv"; then
    echo "FAIL the fault found no fetched-beat gate enable in rtl/re_fetch.sv"
    exit 1
  fi
  rtl=("${rtl[@]/rtl\/ldpc_encoder.sv/$out/fault_rtl/ldpc_encoder.sv}")
  rtl=("${rtl[@]/rtl\/re_fetch.sv/$out/fault_rtl/re_fetch.sv}")
fi

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --top-module havant_sltx_tb -Mdir "$out/$name" -o sim \
    "${rtl[@]}" tb/macros/*.sv tb/ahb_master.sv tb/stream_check.sv tb/havant_sltx_tb.sv \
    tests/gating/slice_gating.sv tests/gating/beat_gating.sv > "$out/$name.build.log" 2>&1; then
  tail -20 "$out/$name.build.log"
  echo "FAIL bench with the gate count did not build, see $out/$name.build.log"
  exit 1
fi

# one run: the bench must pass and both counts must give their verdicts
run() {
  local log=$1
  shift
  timeout 900 "$out/$name/sim" "$@" > "$log" 2>&1
  grep "^GATING" "$log" | grep -v "ns: " | sed "s/^/$(basename "$log" .log): /"
  if ! grep -q "^BENCH PASS" "$log"; then
    echo "FAIL bench did not pass, see $log"
    return 1
  fi
  if ! grep -q "^GATING \(PASS\|FAIL\)" "$log" || ! grep -q "^GATING BEAT \(PASS\|FAIL\)" "$log"; then
    echo "FAIL a gate count gave no verdict in $log"
    return 2
  fi
  if grep -q "^GATING PASS" "$log" && grep -q "^GATING BEAT PASS" "$log"; then
    return 0
  fi
  return 1
}

if [ $fault = 1 ]; then
  run "$out/fault_partial.log" +case=partial +ready_one_in=4
  status=$?
  if [ $status = 0 ]; then
    echo "FAIL gate count passed with every slice above zc flushed for each tb"
    exit 1
  fi
  if [ $status = 2 ] || ! grep -q "^GATING FAIL .* pulses in slices above zc" "$out/fault_partial.log"; then
    echo "FAIL gate count failed, but not on pulses above zc"
    exit 1
  fi
  if ! grep -q "^GATING BEAT FAIL .* fetched-beat pulses with no mapped beat" "$out/fault_partial.log"; then
    echo "FAIL beat count passed with the fetched beat clocked at every advance"
    exit 1
  fi
  echo "PASS gate count fails with every slice above zc flushed for each tb"
  echo "PASS beat count fails with the fetched beat clocked at every advance"
  exit 0
fi

passed=0
failed=0
for args in "+case=partial +ready_one_in=4" "+case=coding" "+case=reset +stall=1 +seed=4"; do
  label=$(echo "$args" | sed 's/+case=//; s/ +/_/g; s/[=]//g')
  # shellcheck disable=SC2086
  if run "$out/$label.log" $args; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed = 0 ]
