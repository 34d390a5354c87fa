#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${UNIT_BUILD:-build/unit}/faults/schedule_rom
mkdir -p "$out"

# mutant 98 of the sign-off mutants check: the middle field of the address
# turns whenever the low field is at its last position, advance or not
sed -e 's/^    end else if (advance) begin$/    end else begin/' \
    -e 's/^      low <= {low\[14:0\], low\[15\]};$/      if (advance)\n        low <= {low[14:0], low[15]};/' \
    -e 's/^      if (carry_middle)$/      if (advance \&\& carry_middle)/' \
    rtl/ldpc_schedule_rom.sv > "$out/ldpc_schedule_rom.sv"
changed=$(diff rtl/ldpc_schedule_rom.sv "$out/ldpc_schedule_rom.sv" | grep -c '^<')
if [ "$changed" != 3 ]; then
  echo "FAIL mutant 98 changed $changed lines of rtl/ldpc_schedule_rom.sv, not 3"
  exit 1
fi

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module schedule_rom_tb \
    -Mdir "$out/sim" -o schedule_rom_sim tests/unit/schedule_rom_tb.sv "$out/ldpc_schedule_rom.sv" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL schedule rom bench did not build against mutant 98, see $out/build.log"
  exit 1
fi

if "$out/sim/schedule_rom_sim" > "$out/run.log" 2>&1; then
  grep "^PASS" "$out/run.log"
  echo "FAIL schedule rom bench passed with mutant 98"
  exit 1
fi
if ! grep "^FAIL schedule_rom: [1-9]" "$out/run.log"; then
  tail -5 "$out/run.log"
  echo "FAIL schedule rom bench stopped with mutant 98, but not on a wrong word"
  exit 1
fi
echo "PASS schedule rom bench fails with mutant 98"
