#!/bin/sh
# Clock tree check

set -u
cd "$(dirname "$0")/.."
def=${1:-build/flow/results/ihp-sg13g2/baotou/base/6_final.def}
parasitics=${2:-build/signoff/baotou/parasitics}
constraints=${3:-constraints/func.sdc}
out=${CLOCK_TREE_OUT:-${SCRIPTS_OUT:-build/scripts}/clock}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2

# Limits of the clock plan
insertion_limit=3.0
skew_limit=0.6

fail() {
  echo "clock_tree: FAIL $*"
  exit 1
}

test -s "$def" || fail "$def is missing or empty"
test -s "$constraints" || fail "$constraints is missing or empty"
if [ "$parasitics" != estimate ]; then
  test -d "$parasitics" || fail "$parasitics is not a folder of SPEF files"
fi
mkdir -p $out
rm -f $out/*.log $out/*.txt

export DEF_FILE=$def
export SDC_FILE=$constraints
export RC_FILE=$platform/setRC.tcl
export LEF_FILES="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef pll/baotou_pll.lef"

# Views of a corner: corner, cells, pads, SRAMs, PLL
views() {
  echo "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_$2.lib $kit/sg13g2_io/lib/sg13g2_io_$3.lib \
    $kit/sg13g2_io/lib/sg13g2_io_dummy.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$4.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$4.lib pll/baotou_pll_$5.lib"
}

# figure NAME FILE: the first value of a figure line
figure() {
  awk -v name="$1" '$1 == "figure" && $2 == name { print $3; found = 1 } END { exit !found }' "$2"
}

# above VALUE LIMIT: true when VALUE exceeds LIMIT
above() {
  awk -v value="$1" -v limit="$2" 'BEGIN { exit !(value > limit) }'
}

failures=0
table=$out/figures.txt
printf "%-17s %9s %8s %8s %8s %8s %8s %8s\n" corner insertion skew CLK40 output "load CLK" CLK40 "REF slew" > $table
printf "%-17s %9s %8s %8s %8s %8s %8s %8s\n" "" "ns" "ns" "ns" "skew ns" "fF" "fF" "ns" >> $table

for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  case $corner in
    slow*) export LIB_FILES="$(views $corner slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C slow)" ;;
    typ*) export LIB_FILES="$(views $corner typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C typ)" ;;
    fast*) export LIB_FILES="$(views $corner fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C fast)" ;;
  esac
  for lib in $LIB_FILES; do
    test -s "$lib" || fail "$lib is missing"
  done
  if [ "$parasitics" = estimate ]; then
    export SPEF_FILE=estimate
  else
    export SPEF_FILE=$parasitics/$corner.spef
    test -s "$SPEF_FILE" || fail "$SPEF_FILE is missing or empty"
  fi

  # Time the corner in a session of its own
  echo "clock_tree: $corner on $def"
  log=$out/$corner.log
  timeout 1800 openroad -exit -no_init -threads 4 scripts/clock_tree.tcl > $log 2>&1
  status=$?
  grep "^clock_tree:\|^figure\|^Error\|^\[ERROR" $log
  test $status -eq 0 || fail "the $corner session ended with status $status (log in $log)"

  # Collect the figures, and fail on any that is missing
  values=""
  for name in CLK_insertion_ns CLK_skew_ns CLK40_insertion_ns output_skew_ns load_u_pll_CLK_fF load_u_pll_CLK40_fF slew_u_pll_REF_ns; do
    value=$(figure $name $log) || fail "no figure $name in $log"
    values="$values $value"
  done
  set -- $values
  printf "%-17s %9s %8s %8s %8s %8s %8s %8s\n" $corner "$@" >> $table

  # Judge the tree at this corner
  if above $1 $insertion_limit; then
    echo "clock_tree: $corner: CLK insertion delay $1 ns is above $insertion_limit ns"
    failures=$((failures + 1))
  fi
  if above $2 $skew_limit; then
    echo "clock_tree: $corner: CLK skew $2 ns is above $skew_limit ns"
    failures=$((failures + 1))
  fi
  if above $4 $skew_limit; then
    echo "clock_tree: $corner: skew between CLK at the output flops and CLK40 at the OCLK flop $4 ns is above $skew_limit ns"
    failures=$((failures + 1))
  fi
done

cat $table
echo "clock_tree: the PLL pin loads and the REF slew are for information; sign-off holds them to the PLL's Liberty limits"
test $failures -eq 0 || fail "$failures limits missed on $def"
echo "clock_tree: PASS, insertion delay within $insertion_limit ns and skews within $skew_limit ns at every corner on $def"
