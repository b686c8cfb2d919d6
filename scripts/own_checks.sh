#!/bin/sh
# Own checks on the final layout

set -u
cd "$(dirname "$0")/.."
def=${1:-build/flow/results/ihp-sg13g2/baotou/base/6_final.def}
netlist=${2:-build/signoff/baotou/layout/final.v}
signoff_out=${3:-build/signoff/baotou}
chains=${SCAN_CHAINS:-$(dirname "$def")/scan_chains.txt}
out=${SCRIPTS_OUT:-build/scripts}/own
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
mkdir -p $out
rm -f $out/*.log $out/*.status $out/verdicts.txt

# check NAME COMMAND...: run one check, keep its log and record its verdict
check() {
  name=$1
  shift
  echo "own_checks: $name: $*"
  { "$@"; echo $? > $out/$name.status; } 2>&1 | tee $out/$name.log
  status=$(cat $out/$name.status 2>/dev/null || echo "none")
  if [ "$status" = 0 ]; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  printf "%-16s %s (exit %s, log in %s)\n" $name $verdict "$status" $out/$name.log >> $out/verdicts.txt
  echo "own_checks: $name $verdict"
}

# Run the utilization script with the layout's views
utilization() {
  LEF_FILES="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef pll/baotou_pll.lef" \
  DEF_FILE=$1 timeout 600 openroad -exit -no_init -threads 4 scripts/utilization.tcl
}

echo "own_checks: layout $def, netlist $netlist, sign-off output $signoff_out"
check scan_shift scripts/scan_shift.sh "$netlist" "$chains"
check clock_tree scripts/clock_tree.sh "$def" "$signoff_out/parasitics"
check utilization utilization "$def"
check supply_current scripts/supply_current.sh "$def" "$signoff_out/ir"
check clock_gates python3 scripts/clock_gates.py "$netlist"

# The reset check simulates the RTL, since it takes no netlist
check xcheck_reset scripts/xcheck_reset.sh

echo "own_checks: verdicts"
cat $out/verdicts.txt
failed=$(grep -c " FAIL " $out/verdicts.txt)
total=$(wc -l < $out/verdicts.txt)
if [ "$failed" -ne 0 ] || [ "$total" -ne 6 ]; then
  echo "own_checks: FAIL, $failed of $total checks failed"
  exit 1
fi
echo "own_checks: PASS, 6 of 6 checks"
