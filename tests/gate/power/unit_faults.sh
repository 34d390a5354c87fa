#!/bin/bash
set -uo pipefail

activity=$(realpath "$1")
report=$(realpath "$2")
out=$3

# copy of the report with one edit to the partial unit table
fault() {
  local name=$1 expected=$2 edit=$3
  local folder=$out/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$report"/*_power.json "$report"/*_stats.txt "$report"/*_units.txt "$report"/*_lanes.txt "$folder"/ || return 1
  if [ "$edit" = delete ]; then
    rm "$folder/partial_units.txt"
  else
    sed -i "$edit" "$folder/partial_units.txt"
  fi
  if python3 scripts/power_check.py "$activity" "$folder" > "$folder/check.log" 2>&1; then
    echo "FAIL power check passed with fault $name"
    return 1
  fi
  if ! grep "^FAIL partial: $expected" "$folder/check.log"; then
    tail -20 "$folder/check.log"
    echo "FAIL power check failed, but not on $expected"
    return 1
  fi
}

failed=0
fault missing_table "no unit table" delete || failed=1
fault missing_row "unit table .*: no row u_csr" '/^u_csr /d' || failed=1
fault unparsed_line "unit table .*: unparsed line" '$a u_ldpc_encoder lanes 2 to 7' || failed=1
fault changed_value "u_tb_planner groups add up" 's/^\(u_tb_planner *[0-9]* *\)[0-9.]*/\19.9999/' || failed=1
[ $failed = 0 ] && echo "PASS power check fails on every damaged unit table"
exit $failed
