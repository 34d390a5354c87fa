#!/bin/bash
set -uo pipefail

activity=$(realpath "$1")
out=$2
rm -rf "$out"
mkdir -p "$out/activity"

# full load gets the quiet idle window, both idle windows get the full load
declare -A swap=([full]=idle_quiet [partial]=partial [idle_report]=full [idle_quiet]=full)
for window in full partial idle_report idle_quiet; do
  if [ ! -s "$activity/${swap[$window]}_activity.tcl" ]; then
    echo "FAIL no activity file $activity/${swap[$window]}_activity.tcl"
    exit 1
  fi
  ln -sf "$activity/${swap[$window]}_activity.tcl" "$out/activity/${window}_activity.tcl"
done

if scripts/power_analyse.sh "$out/activity" "$out" > "$out/check.log" 2>&1; then
  echo "FAIL power check passed with the full and idle activity files swapped"
  exit 1
fi
if ! grep "^FAIL idle / full" "$out/check.log"; then
  tail -20 "$out/check.log"
  echo "FAIL power check failed, but not on the idle ratio"
  exit 1
fi
echo "PASS power check fails with the full and idle activity files swapped"
