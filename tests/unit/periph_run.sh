#!/bin/sh
# Build and run the periphery unit tests in the simulator (Verilator).
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/periph
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
pads=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit="$pads $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
waivers="-Wno-fatal -Wno-SPECIFYIGN -Wno-PINCONNECTEMPTY -Wno-ASSIGNIN -Wno-lint -Wno-style"
failures=0

# build NAME FILES...
build() {
  name=$1
  shift
  echo "== build $name"
  mkdir -p "$build/$name"
  verilator --binary --timing --assert -j 4 $waivers --timescale 1ns/1ps \
    --Mdir "$build/$name" --top-module "$name" -o "$name" "$@" $kit \
    > "$build/$name/build.log" 2>&1 || { echo "FAIL $name: build, see $build/$name/build.log"; failures=$((failures + 1)); return 1; }
}

# run NAME EXPECT [PLUSARGS...]: EXPECT is pass, fail or assert (an assertion must fire)
run() {
  name=$1
  expect=$2
  shift 2
  echo "== run $name $* (expect $expect)"
  log=$build/$name/run$(echo "$*" | tr -c 'a-z0-9\n' '_').log
  (cd "$root" && "$build/$name/$name" "$@") > "$log" 2>&1
  if grep -q "^PASS" "$log" && ! grep -qi "assertion failed\|%Error" "$log"; then
    result=pass
  elif grep -qi "assertion failed" "$log"; then
    result=assert
  else
    result=fail
  fi
  tail -n 3 "$log" | sed 's/^/   /'
  if [ "$result" != "$expect" ]; then
    echo "FAIL $name $*: $result, expected $expect"
    failures=$((failures + 1))
  fi
}

cd "$root"
pll="tb/pll_control_pkg.sv pll/baotou_pll_model.sv"

if build periph_out_tb $pll rtl/clock_mux.sv rtl/clock_gate.sv rtl/clock_inverter.sv rtl/reset_sync.sv \
    rtl/sync_2ff.sv rtl/clock_reset.sv rtl/ddr_merge.sv rtl/scan_tap.sv rtl/out_port.sv tests/unit/periph_out_tb.sv; then
  run periph_out_tb pass
  run periph_out_tb assert +bad_gate=1
  run periph_out_tb assert +bad_gate=2
  run periph_out_tb assert +bad_gate=3
fi

if build periph_fifo_tb $pll rtl/clock_mux.sv rtl/reset_sync.sv rtl/sync_2ff.sv rtl/clock_reset.sv \
    rtl/gray_counter.sv rtl/sensor_rx.sv rtl/pixel_fifo.sv tests/unit/periph_fifo_tb.sv; then
  run periph_fifo_tb pass
  run periph_fifo_tb fail +bad_write_reset
fi

# Chip-level test on the pads, the PLL model and the processing core. The
# processing core is taken as last committed, so that edits in progress
# elsewhere in the tree do not break this build.
periph="baotou baotou_core clock_reset sensor_rx pixel_fifo out_port spi_slave reg_file scan_tap
  clock_gate clock_mux clock_inverter sync_2ff reset_sync ddr_merge gray_counter"
snapshot=$build/snapshot
rm -rf "$snapshot"
mkdir -p "$snapshot"
core=""
for file in $(git ls-files 'rtl/*_pkg.sv'; git ls-files 'rtl/*.sv' | grep -v '_pkg.sv$'); do
  module=$(basename "$file" .sv)
  if [ "$module" = baotou_pll ]; then
    continue
  elif echo " $periph " | tr '\n' ' ' | grep -q " $module "; then
    core="$core $file"
  else
    git show "HEAD:$file" > "$snapshot/$module.sv"
    core="$core $snapshot/$module.sv"
  fi
done
srams="$memories/RM_IHPSG13_1P_512x32_c2_bm_bist.v $memories/RM_IHPSG13_1P_512x64_c2_bm_bist.v $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
if build periph_spi_tb $pll $core $srams tests/unit/periph_spi_tb.sv; then
  run periph_spi_tb pass
  run periph_spi_tb fail +bad_frame_reset
fi

echo "== $failures failures"
[ "$failures" -eq 0 ]
