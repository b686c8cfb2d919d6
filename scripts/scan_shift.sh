#!/bin/sh
# Scan shift simulation

set -u
cd "$(dirname "$0")/.."
results=build/flow/results/ihp-sg13g2/baotou/base
netlist=${1:-$results/3_6_place_repair_timing.def}
chains=${2:-$results/scan_chains.txt}
out=${SCRIPTS_OUT:-build/scripts}/scan
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

for file in "$netlist" "$chains"; do
  test -s "$file" || fail "$file is missing or empty"
done
mkdir -p $out
rm -f $out/lengths.txt $out/files.f $out/sim.log

# Write the netlist when given a layout
case $netlist in
  *.def)
    echo "scan_shift: writing the netlist of $netlist"
    LEF_FILES="${LEF_FILES:-$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
      $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef \
      $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
      $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef pll/baotou_pll.lef}" \
    DEF_FILE=$netlist VERILOG_FILE=$out/netlist.v \
      openroad -exit -no_init -threads 4 scripts/def_to_netlist.tcl > $out/netlist.log 2>&1 \
      || { tail -5 $out/netlist.log; fail "no netlist written from $netlist (log in $out/netlist.log)"; }
    netlist=$out/netlist.v
    ;;
esac
grep -q "^module baotou " "$netlist" || fail "$netlist holds no module baotou"

# Expected length of each chain in shift cycles
echo "scan_shift: chain lengths from $chains"
python3 scripts/scan_lengths.py "$chains" > $out/lengths.txt || fail "cannot read $chains"
cat $out/lengths.txt
test "$(wc -l < $out/lengths.txt)" -eq 10 || fail "$chains does not give ten chains"
lengths=$(awk '{printf "+length%s=%s ", $2, $8}' $out/lengths.txt)

# List the models, the PLL model and the bench
{
  echo $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  echo $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  echo $kit/sg13g2_io/verilog/sg13g2_io.v
  echo pads/bondpad_70x70.v
  echo $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  echo $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  echo $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  echo tb/pll_control_pkg.sv
  echo pll/baotou_pll_model.sv
  echo "$netlist"
  echo tb/scan_shift_tb.sv
} > $out/files.f

# Simulate, with a time limit of ten minutes
echo "scan_shift: simulating $netlist in mode shift"
timeout 600 tools/sim_four_state.sh $out/files.f scan_shift_tb $out/sim.log $lengths
status=$?
test $status -eq 124 && fail "the simulation ran past ten minutes (log in $out/sim.log)"
grep "^chain" $out/sim.log
verdicts=$(grep -c "^chain [0-9]*: \(PASS\|FAIL\)" $out/sim.log)
passed=$(grep -c "^chain [0-9]*: PASS" $out/sim.log)
if [ $status -ne 0 ] || [ "$verdicts" -ne 10 ] || [ "$passed" -ne 10 ] || ! grep -q "^SCAN SHIFT PASS" $out/sim.log; then
  test "$verdicts" -eq 10 || tail -5 $out/sim.log
  fail "$passed of 10 chains shift correctly (log in $out/sim.log)"
fi
shortest=$(awk '{print $8}' $out/lengths.txt | sort -n | head -1)
longest=$(awk '{print $8}' $out/lengths.txt | sort -n | tail -1)
echo "scan_shift: PASS, 10 chains of $shortest to $longest shift cycles on $netlist"
