#!/bin/sh
# Four-state reset check: no output port is unknown after RST_N
#
# Usage: scripts/xcheck_reset.sh [+inject=test_mode]
# The chip starts from X with the kit's cell, pad and SRAM models and the PLL
# model. With +inject=test_mode, TEST_MODE is left unknown, and the check must fail.

set -e
cd "$(dirname "$0")/.."
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=${XCHECK_OUT:-build/xcheck}
mkdir -p $out

# List the models, the RTL without the PLL stub, and the bench
{
  echo $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  echo $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  echo $kit/sg13g2_io/verilog/sg13g2_io.v
  echo $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  echo $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  echo $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  echo tb/pll_control_pkg.sv
  echo pll/baotou_pll_model.sv
  python3 -c 'import json; print("\n".join(f for f in json.load(open("'${DESIGN_JSON:-design.json}'"))["files"] if not f.endswith("rtl/baotou_pll.sv")))'
  echo tb/xcheck_tb.sv
} > $out/files.f

echo "xcheck: simulating reset from X in four states $*"
if tools/sim_four_state.sh $out/files.f xcheck_tb $out/xcheck.log "$@" && grep -q "^XCHECK PASS" $out/xcheck.log; then
  grep "samples" $out/xcheck.log
  echo "xcheck: PASS"
else
  grep -m 8 "unknown\|rror" $out/xcheck.log || tail -5 $out/xcheck.log
  echo "xcheck: FAIL (log in $out/xcheck.log)"
  exit 1
fi
