#!/bin/sh
# Regression lane unit test
set -eu
cd "$(dirname "$0")/../.."
build=build/lane
mkdir -p "$build/stubs"

# Stand in for the kit's latch-based clock gate cell, as core_run.sh does
cat > "$build/stubs/sg13g2_slgcp_1.v" <<'CELL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always @* if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
CELL

# Write the vectors from the reference model
python3 tests/unit/make_regress_vectors.py -o "$build/regress_vectors.hex"

# Build the testbench
echo "regress_lane_test: building in $build/obj_tb"
verilator --binary --timing -Wno-fatal -Wno-WIDTH -j 4 --top-module regress_lane_tb \
  --Mdir "$build/obj_tb" -o regress_lane_tb \
  rtl/regress_pkg.sv rtl/regress_tables_pkg.sv rtl/regress_lane.sv rtl/clock_gate.sv "$build/stubs/sg13g2_slgcp_1.v" \
  tests/unit/regress_lane_tb.sv \
  > "$build/obj_tb.log" 2>&1 || { tail -20 "$build/obj_tb.log"; exit 1; }

# Run it and demand a pass on the last line
"$build/obj_tb/regress_lane_tb" +vectors="$build/regress_vectors.hex" | tee "$build/regress_lane_tb.log"
grep -v '^- ' "$build/regress_lane_tb.log" | tail -1 | grep -qx 'BENCH PASS'
