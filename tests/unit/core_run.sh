#!/usr/bin/env bash
# Build the processing core unit testbench and run its cases
set -euo pipefail
cd "$(dirname "$0")/../.."

build="${BUILD_DIR:-build/core}"
rtl="${RTL_DIR:-rtl}"
lanes="${LANES:-2}"
fill="${FILL:-2}"
seed="${SEED:-1}"
mkdir -p "$build/cases" "$build/stubs"

# Stand in for the kit's latch-based clock gate cell
cat > "$build/stubs/sg13g2_slgcp_1.v" <<'CELL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always @* if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
CELL

sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
sources=(
  "$rtl/regress_pkg.sv" "$rtl/regress_tables_pkg.sv" "$rtl/isp_pkg.sv" "$rtl/isp_core.sv" "$rtl/frame_ctrl.sv"
  "$rtl/line_store.sv" "$rtl/guide_box.sv" "$rtl/color_sums.sv" "$rtl/color_store.sv" "$rtl/angle_sums.sv"
  "$rtl/stokes.sv" "$rtl/regress_lane.sv" "$rtl/sram_512x32.sv" "$rtl/sram_512x64.sv" "$rtl/clock_gate.sv"
  "$build/stubs/sg13g2_slgcp_1.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tests/unit/core_tb.sv
)

echo "core_run: building with ANGLE_LANES=$lanes from $rtl"
verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --assert --x-initial unique --x-assign unique -GANGLE_LANES="$lanes" --top-module core_tb -Mdir "$build/obj_$lanes" -o core_tb \
  "${sources[@]}" > "$build/build_$lanes.log" 2>&1 || { tail -20 "$build/build_$lanes.log"; exit 1; }
bench="$build/obj_$lanes/core_tb"

# Write the cases from the reference model
make_case() {
  local name="$1"
  shift
  [ -f "$build/cases/$name.txt" ] || python3 model/make_case.py --out "$build/cases/$name" "$@" > /dev/null
}
for width in 16 17 18 19; do
  for height in 8 9 10 11; do
    make_case "edge_${width}x${height}" --width "$width" --height "$height" --pattern random --seed $((width * 100 + height))
  done
done
make_case wide_633x12 --width 633 --height 12 --frames 2 --pattern random,polar --seed 5 \
  --angle-order 0x36,0xe4 --eps-color 64,0 --eps-angle 16,200
make_case narrow_16x14 --width 16 --height 14 --frames 3 --pattern ramp,flat:1023,noise:511:8 --seed 7 \
  --angle-order 0x1b,0x36,0x4e --eps-color 1,64,5000 --eps-angle 0,16,65535
make_case full_640x9 --width 640 --height 9 --pattern random --seed 11
make_case steps_24x13 --width 24 --height 13 --frames 2 --pattern vstep,hstep --seed 3
make_case scan_16x8 --width 16 --height 8 --frames 3 --pattern random,polar,random --seed 21 \
  --angle-order 0x1b,0x36,0xe4 --eps-color 3,64,5000 --eps-angle 900,16,0
make_case scan_24x9 --width 24 --height 9 --frames 3 --pattern polar,random,noise:511:8 --seed 22
make_case scan_40x10 --width 40 --height 10 --frames 3 --pattern random,ramp,polar --seed 23 \
  --angle-order 0x4e,0x1b,0x36 --eps-color 64,1,3 --eps-angle 16,900,200

# One lane takes a 12-cycle slot, which a 9 MHz sensor matches
rate=""
[ "$lanes" -eq 1 ] && rate="+pclk_mhz=9"

# Start every case from random registers and memories (FILL=0 for zeros, FILL=1 for ones)
start="+verilator+rand+reset+$fill +verilator+seed+$seed"
echo "core_run: starting from fill $fill, seed $seed"

passed=0
failed=0
run() {
  local label="$1"
  shift
  local log="$build/run_${lanes}_${label}.log"
  if "$bench" "$@" $rate $start > "$log" 2>&1 && grep -q "^BENCH PASS" "$log"; then
    echo "core_run: $label pass ($(grep -h FIGURE "$log" | head -1))"
    passed=$((passed + 1))
  else
    echo "core_run: $label FAIL"
    grep -h -E "BENCH FAIL|Assertion failed" "$log" | head -5 || true
    failed=$((failed + 1))
  fi
}

cases="$build/cases"
for width in 16 17 18 19; do
  run "edges_w$width" +case="$cases/edge_${width}x8" +case1="$cases/edge_${width}x9" \
    +case2="$cases/edge_${width}x10" +case3="$cases/edge_${width}x11"
done
run random_32x12 +case=tests/cases/random_32x12
run polar_64x16 +case=tests/cases/polar_64x16
run workload_640x12 +case=tests/cases/workload_640x12
run back_to_back +case="$cases/wide_633x12" +case1="$cases/narrow_16x14" +case2=tests/cases/random_32x12 \
  +case3="$cases/full_640x9" +case4="$cases/steps_24x13"
run slow_sensor +case="$cases/narrow_16x14" +pclk_mhz=5 +hblank=40
run long_line +case="$cases/edge_17x9" +long_row=3 +long_extra=9
python3 tests/unit/core_short_case.py --case "$cases/edge_17x9" --out "$cases/short_17x9" --row 4 --length 6 > /dev/null
python3 tests/unit/core_short_case.py --case "$cases/edge_19x11" --out "$cases/short_19x11" --row 10 --length 1 > /dev/null
run short_line +case="$cases/short_17x9" +cut_row=4 +cut_length=6
run short_last_line +case="$cases/short_19x11" +cut_row=10 +cut_length=1
run dropped_frame +case="$cases/narrow_16x14" +case1=tests/cases/random_32x12 +drop_frame=1
run reset_in_frame +case="$cases/narrow_16x14" +case1=tests/cases/random_32x12 +reset_frame=1 +reset_row=5

# Enter scan mode in the first line, the middle, the flush and the drain of a frame.
# The flush entries fall 1 to 5 of its six rows after the last pixel. The drain
# lasts about 50 cycles after the flush, so its entries fall 10 slots and 10 to 30
# cycles after the flush rows. A PCLK given here overrides the one-lane rate, so
# it stays at or below 9 MHz.
slot=$(( lanes == 1 ? 12 : 6 ))
scan_width=(16 24 40 16 40)
scan_height=(8 9 10 8 10)
scan_pclk=(9 5 2 1 9)
for index in 0 1 2 3 4; do
  width=${scan_width[$index]}
  height=${scan_height[$index]}
  seed=$((index + 1))
  scan="+case=$cases/scan_${width}x${height} +scan_frame=$((index % 2)) +scan_seed=$seed"
  run "scan_line_s$seed" $scan +scan_row=0 +scan_col=$((seed * 3)) +pclk_mhz="${scan_pclk[$index]}" +scan_expect=line
  run "scan_middle_s$seed" $scan +scan_row=$((height / 2 + index)) +scan_col=$((seed * 7 % width)) +scan_expect=middle
  run "scan_flush_s$seed" $scan +scan_after_cycles=$((slot * width * seed)) +scan_expect=flush
  run "scan_drain_s$seed" $scan +scan_after_cycles=$((slot * (6 * width + 10) + 5 * seed + 5)) +scan_expect=drain
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
