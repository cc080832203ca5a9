#!/bin/sh
# usage: scripts/scan_shift/run.sh [database.odb], by default the flow's final database
set -e
cd "$(dirname "$0")/../.."

database=${1:-build/flow/results/ihp-sg13g2/memc/final/6_final.odb}
build=build/scripts/scan_shift
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
threads=${THREADS:-4}
start=$(date +%s)

if [ ! -r "$database" ]; then
  echo "SCAN SHIFT FAIL: no database $database"
  exit 1
fi
mkdir -p $build
rm -f $build/scan_shift.vvp $build/memc.v $build/chains.txt

# the flow may rewrite its results meanwhile, so work on a copy
cp "$database" $build/memc.odb
echo "database $database"

# netlist and chains
DATABASE=$build/memc.odb NETLIST=$build/memc.v CHAINS=$build/chains.txt \
  openroad -no_init -no_splash -threads "$threads" -exit scripts/scan_shift/chains.tcl > $build/chains.log 2>&1 || {
  grep -E '^(chain|FAIL|Error)' $build/chains.log
  echo "SCAN SHIFT FAIL: chains not traced"
  exit 1
}
grep -E '^chain|scan flops in chains' $build/chains.log

# shift simulation on the netlist
# flop and latch outputs get 0.1 ns, or Icarus lets data overtake the clock through buffers and gates
sed 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #(0.1) (\2, /' $cells/sg13g2_stdcell.v > $build/sg13g2_stdcell.v
grep -q 'buf #(0.1) (Q, ' $build/sg13g2_stdcell.v || { echo "SCAN SHIFT FAIL: cell models not patched"; exit 1; }
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o $build/scan_shift.vvp \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $cells/sg13g2_udp.v $build/sg13g2_stdcell.v $build/memc.v \
  scripts/scan_shift/scan_shift_tb.sv > $build/build.log 2>&1 || {
  tail -20 $build/build.log
  echo "SCAN SHIFT FAIL: simulation not built"
  exit 1
}
built=$(date +%s)

plusargs=$(awk '{ printf "+length%s=%s +clock%s=%s +inverting%s=%s ", $1, $3, $1, $2, $1, $4 }' $build/chains.txt)
# shellcheck disable=SC2086
vvp -n $build/scan_shift.vvp $plusargs > $build/shift.log 2>&1 || true
finished=$(date +%s)
grep -E '^chain|shift cycles|^SCAN SHIFT|FAIL' $build/shift.log || true
echo "build $((built - start)) s, simulation $((finished - built)) s"
grep -q '^SCAN SHIFT PASS' $build/shift.log || {
  grep -E '^ERROR' $build/shift.log | head -5
  grep -q '^SCAN SHIFT FAIL' $build/shift.log || echo "SCAN SHIFT FAIL: no verdict"
  exit 1
}
