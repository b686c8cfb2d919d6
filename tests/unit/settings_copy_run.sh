#!/usr/bin/env bash
# Build the settings copy unit testbench and run its cases
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl="${RTL_DIR:-rtl}"
seed="${SEED:-1}"
build=build/settings_copy
tag=$(printf '%s' "$rtl" | tr -c 'A-Za-z0-9' '_')
mkdir -p "$build/stubs" "$build/obj_$tag"

# Stand in for the kit's latch-based clock gate cell
cat > "$build/stubs/sg13g2_slgcp_1.v" <<'CELL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always @* if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
CELL

sources=(
  "$rtl/reg_file.sv" "$rtl/sync_2ff.sv" "$rtl/gray_counter.sv" "$rtl/clock_gate.sv"
  "$build/stubs/sg13g2_slgcp_1.v"
  tests/unit/settings_copy_tb.sv
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "settings_copy_run: missing $file"; exit 1; }
done

echo "settings_copy_run: building with the RTL in $rtl"
log="$build/obj_$tag/build.log"
verilator --binary --timing --assert -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --timescale 1ps/1ps \
  --top-module settings_copy_tb -Mdir "$build/obj_$tag" -o settings_copy_tb \
  "${sources[@]}" > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
bench="$build/obj_$tag/settings_copy_tb"

# Start every case from random flops
start="+verilator+rand+reset+2 +verilator+seed+$seed"
echo "settings_copy_run: starting from random flops, seed $seed"

passed=0
failed=0

# run EXPECT CASE [PLUSARGS...]: EXPECT is pass, or fail for a bad input.
# A crash, a time-out or a missing verdict counts as an error, never as fail.
run() {
  local expect="$1"
  local name="$2"
  shift 2
  local log="$build/obj_$tag/run_${name}$(printf '%s' "$*" | tr -c 'a-z0-9' '_').log"
  local result=error
  timeout 120 "$bench" +case="$name" "$@" $start > "$log" 2>&1 || echo "settings_copy_run: $name exited with status $?" >> "$log"
  if ! grep -qi "assertion failed\|%Error\|exited with status" "$log"; then
    if grep -q "^PASS $name" "$log"; then
      result=pass
    elif grep -q "^FAIL $name" "$log"; then
      result=fail
    fi
  fi
  grep -h "^settings_copy_tb: .*\(failed\|: reload\)\|^TRACE" "$log" | sed 's/^settings_copy_tb: //; s/^/   /' | head -16 || true
  if [ "$result" = "$expect" ]; then
    echo "settings_copy_run: $name ${*:+$* }$result, as expected"
    passed=$((passed + 1))
  else
    echo "settings_copy_run: $name ${*:+$* }$result, expected $expect"
    grep -h "^FAIL\|assertion failed\|%Error\|exited with status" "$log" | sed 's/^/   /' | head -8 || true
    failed=$((failed + 1))
  fi
}

run pass release_falling
run pass release_rising
run pass release_timing
run pass lock_loss_reload
run pass ordinary_writes
run pass other_writes
run pass reset_mid_copy
run pass chip_reset

# Show that a wrong expected value fails
run fail ordinary_writes +wrong_value

echo "settings_copy_run: $passed as expected, $failed not"
[ "$failed" -eq 0 ]
