#!/bin/bash
set -uo pipefail

views=${HANDOFF:?}
faults=$views/faults
if [ ! -f "$views/manifest.txt" ]; then
  echo "handoff faults: $views holds no hand-off, run make handoff first"
  exit 1
fi
rm -rf "$faults"
mkdir -p "$faults"
status=0

# a copy of the views that links every file but the damaged one
copy() {
  local name=$1 damaged=$2
  local copy=$faults/$name
  mkdir -p "$copy"
  for kind in lef lib netlist spef sdc; do
    mkdir -p "$copy/$kind"
    ln -s "$(realpath "$views/$kind")"/* "$copy/$kind/"
  done
  rm "$copy/$damaged"
  echo "$copy"
}

expect_failure() {
  local name=$1
  shift
  if "$@" > "$faults/$name.log" 2>&1; then
    echo "FAIL  read-back passed the damaged $name"
    return 1
  else
    echo "ok    $name: $(grep -m1 -E "FAIL|Error|error" "$faults/$name.log")"
  fi
}

# abstract without one pin
copy lef_pin lef/havant_sltx.lef > /dev/null
sed '/^  PIN re_tvalid$/,/^  END re_tvalid$/d' "$views/lef/havant_sltx.lef" > "$faults/lef_pin/lef/havant_sltx.lef"
expect_failure lef_pin openroad -python -no_splash -exit -threads 1 flow/handoff_lef_check.py \
  "$TECH_LEF" "$faults/lef_pin/lef/havant_sltx.lef" "$views/work/block.json" || status=1

# layout cut short
mkdir -p "$faults/gds_cut"
head -c $(( $(stat -c %s "$views/gds/havant_sltx.gds") / 2 )) "$views/gds/havant_sltx.gds" > "$faults/gds_cut/havant_sltx.gds"
HANDOFF_GDS=$faults/gds_cut/havant_sltx.gds HANDOFF_BLOCK=$views/work/block.json \
  expect_failure gds_cut klayout -b -r flow/handoff_gds_check.py || status=1

# netlist with supplies that lacks VSS
mkdir -p "$faults/netlist_pg"
sed '1,/^ *VSS,$/{/^ *VSS,$/d}' "$views/netlist/havant_sltx_pg.v" > "$faults/netlist_pg/havant_sltx_pg.v"
expect_failure netlist_pg python3 flow/handoff_netlist_check.py "$views/netlist/havant_sltx.v" \
  "$faults/netlist_pg/havant_sltx_pg.v" || status=1

# The others are read by OpenSTA at SS in the functional mode.
read_back() {
  HANDOFF=$1 HANDOFF_CORNER=ss HANDOFF_MODE=func sta -no_init -no_splash -exit flow/handoff_check.tcl
}

# model without one output pin
copy lib_pin lib/havant_sltx_func_ss.lib > /dev/null
python3 - "$views/lib/havant_sltx_func_ss.lib" "$faults/lib_pin/lib/havant_sltx_func_ss.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('    pin("lim_valid") {')
end = text.index('    pin(', start + 1)
open(sys.argv[2], "w").write(text[:start] + text[end:])
PY

# netlist with one cell of a name that no library holds
copy netlist_cell netlist/havant_sltx.v > /dev/null
sed '0,/^ *SDFHx1_ASAP7_75t_L /s//  SDFHx9_ASAP7_75t_L /' "$views/netlist/havant_sltx.v" > "$faults/netlist_cell/netlist/havant_sltx.v"

# parasitics cut short
copy spef_cut spef/havant_sltx_ss.spef > /dev/null
head -n $(( $(wc -l < "$views/spef/havant_sltx_ss.spef") * 9 / 10 )) "$views/spef/havant_sltx_ss.spef" \
  > "$faults/spef_cut/spef/havant_sltx_ss.spef"

# parasitics without the first 50 nets, otherwise well formed
copy spef_nets spef/havant_sltx_ss.spef > /dev/null
awk '/^\*D_NET/ { nets++ } nets >= 1 && nets <= 50 { next } { print }' "$views/spef/havant_sltx_ss.spef" \
  > "$faults/spef_nets/spef/havant_sltx_ss.spef"

# constraints naming a port that the block does not have
copy sdc_port sdc/havant_sltx_func_ss.sdc > /dev/null
sed 's/get_ports lim_ready/get_ports lim_ack/' "$views/sdc/havant_sltx_func_ss.sdc" > "$faults/sdc_port/sdc/havant_sltx_func_ss.sdc"

# two at a time
for pair in "lib_pin netlist_cell" "spef_cut spef_nets" "sdc_port"; do
  pids=()
  for name in $pair; do
    expect_failure "$name" read_back "$faults/$name" & pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
done
exit $status
