#!/bin/sh
# Clock tree check on hand-written cases

set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/clock_tree
out=build/checks/clock_tree_cases
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
failures=0
total=0

# Run each case on a folder with its SPEF under every corner's name, the
# fast one left out where the case says so, and compare the status and the
# reason with the expected ones
while IFS='|' read -r name spef leave_out expected phrase; do
  total=$((total + 1))
  echo "== $name (expect exit $expected, '$phrase')"
  rm -rf $out/$name
  mkdir -p $out/$name/parasitics
  for corner in $corners; do
    test "$corner" = "$leave_out" || cp $cases/$spef.spef $out/$name/parasitics/$corner.spef
  done
  CLOCK_TREE_OUT=$out/$name/run scripts/clock_tree.sh $cases/tree.def $out/$name/parasitics $cases/tree.sdc \
    > $out/$name/run.log 2>&1
  status=$?
  grep "^clock_tree: .*\(PASS\|FAIL\|above\)\|^Error" $out/$name/run.log
  if [ $status -ne $expected ] || ! grep -q "$phrase" $out/$name/run.log; then
    echo "clock_tree_run: case $name exited $status, expected $expected with '$phrase' (log in $out/$name/run.log)"
    failures=$((failures + 1))
  fi
done <<EOF
good|good|none|0|PASS, insertion delay within 3.0 ns
late_clk40|late_clk40|none|1|skew between CLK at the output flops and CLK40 at the OCLK flop
late_clk|late_clk|none|1|CLK insertion delay .* is above 3.0 ns
no_core_net|no_core_net|none|1|clock drivers without parasitics
truncated|truncated|none|1|syntax error
missing_corner|good|fast_1p32V_m40C|1|fast_1p32V_m40C.spef is missing
EOF

if [ $failures -ne 0 ]; then
  echo "clock_tree_run: FAIL, $failures of $total cases"
  exit 1
fi
echo "clock_tree_run: PASS, $total cases"
