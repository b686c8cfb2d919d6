#!/bin/sh
# Analog supply current density check

set -u
cd "$(dirname "$0")/.."
def=${1:-build/flow/results/ihp-sg13g2/baotou/base/6_final.def}
currents=${2:-build/signoff/baotou/ir}
out=${SCRIPTS_OUT:-build/scripts}/supply
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2

fail() {
  echo "supply_current: FAIL $*"
  exit 1
}

test -s "$def" || fail "$def is missing or empty"
for net in VDDA VSSA; do
  test -s "$currents/$net.current.csv" || fail "$currents/$net.current.csv is missing or empty"
done
mkdir -p $out
rm -f $out/geometry.tsv

# Write the shapes of both nets from the layout that the currents were solved on
echo "supply_current: shapes of VDDA and VSSA from $def"
LEF_FILES="$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef pll/baotou_pll.lef" \
DEF_FILE=$def NETS="VDDA VSSA" GEOMETRY_FILE=$out/geometry.tsv \
  openroad -exit -no_init -threads 4 scripts/supply_geometry.tcl > $out/geometry.log 2>&1 \
  || { tail -5 $out/geometry.log; fail "no shapes written from $def (log in $out/geometry.log)"; }

python3 scripts/supply_current.py --lef $platform/lef/sg13g2_tech.lef --geometry $out/geometry.tsv \
  --nets VDDA VSSA -- "$currents"
