#!/bin/bash
set -euo pipefail

build=${BUILD:?}
out=${HANDOFF:?}
power=${HANDOFF_POWER:-$build/power/report}
openroad="openroad -no_init -no_splash -exit -threads 1"
begin=$(date +%s)

for file in 6_final.odb 6_final.gds 6_final.v 6_final_pg.v; do
  if [ ! -f "$build/$file" ]; then
    echo "handoff: $build/$file is missing, so make final has not been run on $build"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"/{gds,lef,lib,netlist,spef,sdc,reports/timing,work,logs}
logs=$out/logs

# Each step logs to a file of its own and shows the log's end if it fails.
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  if ! "$@" > "$logs/$name.log" 2>&1; then
    tail -20 "$logs/$name.log"
    echo "handoff: $name failed, see $logs/$name.log"
    return 1
  fi
  echo "handoff: $name done in $(( $(date +%s) - start )) s"
}

# two sessions at a time, one for each corner
corners() {
  local name=$1
  shift
  local pids=() status=0
  for corner in ss ff; do
    (export HANDOFF_CORNER=$corner; step "${name}_$corner" "$@") & pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  return $status
}

# layout and netlists as written by the final stage
cp "$build/6_final.gds" "$out/gds/havant_sltx.gds"
cp "$build/6_final.v" "$out/netlist/havant_sltx.v"
cp "$build/6_final_pg.v" "$out/netlist/havant_sltx_pg.v"

# abstract and parasitics
export HANDOFF=$out
step layout $openroad -python flow/handoff_layout.py
step abstract python3 flow/abstract_lef.py "$out/work/abstract_raw.lef" "$out/work/block.json" \
  "$TECH_LEF" "$out/lef/havant_sltx.lef"

# Port budgets count from the mean clock arrival of each corner, taken with
# the board's driver on the clock ports, as the budgets are timed.
step arrival_sdc python3 flow/handoff_sdc.py "$SDC_FUNC" "$out/work/arrival_func.sdc"
export HANDOFF_STEP=arrival
corners arrival $openroad flow/handoff_timing.tcl
for corner in ss ff; do
  for mode in func shift; do
    sdc=$SDC_FUNC
    [ $mode = shift ] && sdc=$SDC_SHIFT
    step "sdc_${mode}_$corner" python3 flow/handoff_sdc.py "$sdc" "$out/sdc/havant_sltx_${mode}_$corner.sdc" \
      --arrivals "$out/work/arrival_$corner.json"
  done
  step "model_sdc_$corner" python3 flow/handoff_sdc.py "$SDC_FUNC" "$out/work/model_func_$corner.sdc" \
    --arrivals "$out/work/arrival_$corner.json" --no-driving-cell
done

# timing models, one corner a session
export HANDOFF_STEP=model
corners model $openroad flow/handoff_timing.tcl
for corner in ss ff; do
  step "model_area_$corner" python3 flow/timing_model.py "$out/work/havant_sltx_func_$corner.lib" \
    "$out/work/block.json" "$out/lib/havant_sltx_func_$corner.lib"
done

# read-back: OpenROAD reads the abstract, OpenSTA the other views together
step read_lef $openroad -python flow/handoff_lef_check.py "$TECH_LEF" "$out/lef/havant_sltx.lef" "$out/work/block.json"
HANDOFF_GDS=$out/gds/havant_sltx.gds HANDOFF_BLOCK=$out/work/block.json step read_gds klayout -b -r flow/handoff_gds_check.py
step read_netlist python3 flow/handoff_netlist_check.py "$out/netlist/havant_sltx.v" "$out/netlist/havant_sltx_pg.v"
for mode in func shift; do
  export HANDOFF_MODE=$mode
  corners "read_$mode" sta -no_init -no_splash -exit flow/handoff_check.tcl
done
grep -h "^read \|^lef:\|^gds:\|^netlist:" "$logs"/read_*.log | sort -u

# power at the three loads, if make power has been run on this build
if [ -d "$power" ] && ls "$power"/*_power.txt > /dev/null 2>&1; then
  mkdir -p "$out/reports/power"
  find "$power" -maxdepth 1 -type f ! -name "*_openroad.log" ! -name "*_time.txt" -exec cp {} "$out/reports/power/" \;
  echo "handoff: power reports from $power"
else
  echo "handoff: power reports are missing, since $power holds none (run make power)"
fi

python3 flow/handoff_manifest.py "$out" "$build" "$power" $(( $(date +%s) - begin ))
