#!/bin/bash
set -euo pipefail

activity=$1
out=$2
stage=${POWER_STAGE:?}
final=${POWER_FINAL:?}
corner=${POWER_CORNER:-tt}
mkdir -p "$out"

odb=$stage/$final.odb
spef=""
if [ -f "$stage/$final.spef" ]; then
  spef=$stage/$final.spef
fi
# the placed stages have ideal clocks
clock_tree=1
case $final in
  1_*|2_*|3_*) clock_tree=0 ;;
esac

start=$(date +%s)
for window in full partial idle_report idle_quiet; do
  rm -f "$out/${window}_power.json" "$out/${window}_stats.txt" "$out/${window}_lanes.txt" "$out/${window}_units.txt"
  lanes=""
  # at Zc 96 encoder lanes 0 and 1 run and 2 to 7 must stay still
  if [ "$window" = partial ]; then
    lanes="2 7"
  fi
  window_ns=$(awk '/^set power_window_ns/ {print $3}' "$activity/${window}_activity.tcl" 2>/dev/null || true)
  [ -n "$window_ns" ] || window_ns=0
  POWER_LOAD=$window POWER_OUT=$out POWER_ODB=$odb POWER_SPEF=$spef POWER_CORNER=$corner \
    POWER_CLOCK_TREE=$clock_tree POWER_ACTIVITY=$activity/${window}_activity.tcl \
    POWER_WINDOW_NS=$window_ns POWER_IDLE_LANES=$lanes \
    /usr/bin/time -f "%e s %M kB" -o "$out/${window}_time.txt" \
    openroad -no_init -no_splash -exit -threads 1 scripts/power_report.tcl > "$out/${window}_openroad.log" 2>&1 &
  # at most POWER_STA_JOBS sessions at once (each holds the libraries and the design)
  while [ "$(jobs -rp | wc -l)" -ge "${POWER_STA_JOBS:-2}" ]; do
    wait -n || true
  done
done
wait || true
echo "power_analyse: OpenSTA runs done in $(( $(date +%s) - start )) s"

python3 scripts/power_check.py "$activity" "$out"
