#!/bin/bash
export CHECK_CORNER=$1 CHECK_MODE=$2 CHECK_SDC=$3
log=$4

mkdir -p "$(dirname "$log")"
timeout 1800 openroad -no_init -exit -threads 4 scripts/checks/clock_slew.tcl > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|note:) |^  \S' "$log"
if [ $status -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
  echo "FAIL clock slew $1 $2: openroad exit $status (log $log)"
  grep -m 5 -E '^\[?ERROR|^Error' "$log"
fi
if [ $status -eq 0 ] && ! grep -q '^PASS ' "$log"; then
  echo "FAIL clock slew $1 $2: no verdict (log $log)"
  exit 1
fi
exit $status
