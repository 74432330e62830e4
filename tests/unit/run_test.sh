#!/bin/bash
name=$1
prefix=$2
log=$3
shift 3

mkdir -p "$(dirname "$log")"
"$@" >"$log" 2>&1
status=$?
closing=$(grep -E "^$prefix: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)

# With EXPECT=failure the run must report a failed check, as proof that the check bites
verdict=passed
if [ "${EXPECT:-success}" = failure ]; then
  if ! echo "$closing" | grep -q -E ' [1-9][0-9]* failed$'; then
    verdict=failed
  fi
else
  if [ $status -ne 0 ]; then
    verdict=failed
  elif grep -q -E '^(ERROR|FATAL|%Error|%Warning)' "$log"; then
    verdict=failed
  elif ! echo "$closing" | grep -q -E ' 0 failed$'; then
    verdict=failed
  fi
  grep -E "^(FAIL|ERROR|FATAL|%Error|bsdl:)" "$log" | head -n 10
fi

echo "$name $verdict" >>"$(dirname "$log")/results"
echo "$name: $verdict (${closing#*: }, log $log)"
