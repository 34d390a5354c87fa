#!/bin/bash
set -uo pipefail

unit=$1
netlist=${2:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${RTL_EQUIV_BUILD:-$root/build/rtl_equiv}/$unit${2:+_given}
lib_copy=${LIB_COPY:?}
rm -rf "$work"
mkdir -p "$work/objects"
cd "$root"

# unit netlist by the flow's own synthesis script
if [ -z "$netlist" ]; then
  netlist=$work/synth.v
  if ! DESIGN=$unit BUILD=$work OUTPUT=$netlist REPORT=$work/synth_stat.txt \
      yosys -q -l "$work/synth.log" -c flow/synth.tcl > /dev/null 2>&1; then
    echo "FAIL  $unit: synthesis, see $work/synth.log"
    exit 1
  fi
fi

comb_libs=$(ls "$lib_copy"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_*_SS_*.lib | tr '\n' ' ')
if ! UNIT=$unit WORK=$work NETLIST=$netlist COMB_LIBS=$comb_libs \
    yosys -q -l "$work/miter.log" -c tests/rtl_equiv/prove.tcl > /dev/null 2>&1; then
  echo "FAIL  $unit: miter, see $work/miter.log"
  exit 1
fi

yosys-abc -c "read_aiger $work/miter.aig; print_stats; dprove -T ${RTL_EQUIV_SECONDS:-600}" > "$work/abc.log" 2>&1
if grep -q "Networks are equivalent" "$work/abc.log"; then
  latches=$(grep -m1 -o 'lat = *[0-9]*' "$work/abc.log" | grep -o '[0-9]*$')
  echo "PASS  $unit: equal to its netlist from reset ($latches latches in the miter)"
else
  echo "FAIL  $unit: $(grep -m1 -E 'asserted|UNDECIDED|NOT|not equivalent' "$work/abc.log" || echo 'no verdict') (see $work/abc.log)"
  exit 1
fi
