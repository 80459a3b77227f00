#!/usr/bin/env bash
# Unit testbenches
set -u
cd "$(dirname "$0")/.."

# the model library first, the unit testbenches link it
make -s -C model all > build/model_build.log 2>&1 || { cat build/model_build.log; echo "units: model library did not build"; exit 1; }

passed=0
failed=0
# units named in UNIT_SKIP run as checks of their own
skip=" ${UNIT_SKIP:-} "
for script in tb/unit/*/run.sh; do
  unit=$(basename "$(dirname "$script")")
  if [[ "$skip" == *" $unit "* ]]; then
    echo "units: $unit runs as a check of its own"
    continue
  fi
  echo "units: $unit started"
  if bash "$script" > "build/unit_$unit.log" 2>&1; then
    echo "units: $unit PASS ($(grep -E '[0-9]+ passed, [0-9]+ failed' "build/unit_$unit.log" | tail -1))"
    passed=$((passed + 1))
  else
    echo "units: $unit FAIL, last lines:"
    tail -n 15 "build/unit_$unit.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
[ -f tb/unit/bus/run.sh ] || { echo "units: bus FAIL, tb/unit/bus/run.sh missing"; failed=$((failed + 1)); }
[ -f tb/unit/mdio/run.sh ] || { echo "units: mdio FAIL, tb/unit/mdio/run.sh missing"; failed=$((failed + 1)); }
if [ $((passed + failed)) -eq 0 ]; then
  echo "units: no unit testbench found"
  exit 1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
