#!/bin/bash
name=$1
prefix=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
"$@" >"$log" 2>&1
status=$?

verdict=passed
if [ $status -ne 0 ]; then
  verdict=failed
elif grep -q -E '^(ERROR|FATAL|%Error|%Warning)' "$log"; then
  verdict=failed
elif ! grep -q -E "^$prefix: [0-9]+ passed, 0 failed$" "$log"; then
  verdict=failed
fi

grep -E "^(FAIL|ERROR|FATAL|%Error)" "$log" | head -n 10
echo "$name $verdict" >>"$(dirname "$log")/results"
echo "$name: $verdict ($(grep -E "^$prefix: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1 | cut -d' ' -f2-), log $log)"
