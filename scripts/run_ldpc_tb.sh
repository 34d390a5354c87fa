#!/bin/sh
# lint, build and run the ldpc encoder unit bench, for example
#   scripts/run_ldpc_tb.sh 1 +ready=60 +write=70 +hold=40 +seed=3
# with no plusargs it runs twice: at full rate, then with cw_ready low in 70%
# of cycles, gaps between info writes and each coded buffer slot held busy
# after its block, so that the encoder's pipeline freezes and rewinds
# output under $LDPC_BUILD, build/ldpc unless set
set -e
cd "$(dirname "$0")/.."
rows=${1:-1}
[ $# -gt 0 ] && shift
out=${LDPC_BUILD:-build/ldpc}/sim_rows$rows
mkdir -p "$out"
rtl="rtl/clock_gate.sv rtl/sram_64x256.sv rtl/ldpc_schedule_rom.sv rtl/ldpc_lane.sv rtl/ldpc_encoder.sv"
models="tb/macros/ICGx1_ASAP7_75t_R.sv tb/macros/fakeram7_64x256.sv"

verilator --lint-only -Wall -GPARITY_ROWS="$rows" --top-module ldpc_encoder $models $rtl

verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME \
  --top-module ldpc_encoder_tb -GPARITY_ROWS="$rows" -Mdir "$out" -o ldpc_encoder_tb \
  $models $rtl tests/unit/ldpc_encoder_tb.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
if [ $# -gt 0 ]; then
  "$out/ldpc_encoder_tb" "$@"
else
  "$out/ldpc_encoder_tb"
  "$out/ldpc_encoder_tb" +ready=30 +write=50 +hold=20 +seed=1
fi
