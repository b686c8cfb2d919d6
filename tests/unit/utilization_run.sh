#!/bin/sh
# Utilization check on hand-written cases

set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/utilization
out=build/checks/utilization_cases
platform=$FLOW_HOME/platforms/ihp-sg13g2
export LEF_FILES="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef"
mkdir -p $out
failures=0
total=0

# Run each case and compare its status and verdict line with the expected ones
while IFS='|' read -r name expected phrase; do
  total=$((total + 1))
  echo "== $name (expect exit $expected, '$phrase')"
  DEF_FILE=$cases/$name.def openroad -exit -no_init -threads 4 scripts/utilization.tcl > $out/$name.log 2>&1
  status=$?
  grep "^utilization:" $out/$name.log | tail -1
  if [ $status -ne $expected ] || ! grep -q "^utilization: .*$phrase" $out/$name.log; then
    echo "utilization_run: case $name exited $status, expected $expected with '$phrase' (log in $out/$name.log)"
    failures=$((failures + 1))
  fi
done <<EOF
good|0|PASS, 53.00% of the core
over|1|FAIL 58.80% of the core
unknown_master|1|cannot be read
truncated|1|no END DESIGN
no_rows|1|no rows, so no core
no_cells|1|holds no standard cells
EOF

if [ $failures -ne 0 ]; then
  echo "utilization_run: FAIL, $failures of $total cases"
  exit 1
fi
echo "utilization_run: PASS, $total cases"
