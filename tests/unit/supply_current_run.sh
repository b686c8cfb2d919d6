#!/bin/sh
# Supply current check on hand-written cases

set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/supply_current
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
failures=0

# Run each case and compare its exit status with the expected one
for entry in pass:0 over:1 garbled:1; do
  name=${entry%:*}
  expected=${entry#*:}
  echo "== $name (expect exit $expected)"
  python3 scripts/supply_current.py --lef $lef --geometry $cases/geometry.tsv -- $cases/$name
  status=$?
  if [ $status -ne $expected ]; then
    echo "supply_current_run: case $name exited $status, expected $expected"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "supply_current_run: FAIL, $failures of 3 cases"
  exit 1
fi
echo "supply_current_run: PASS, 3 cases"
