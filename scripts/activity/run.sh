#!/bin/sh
# usage: scripts/activity/run.sh [build folder], by default build, whose netlist, activity and parasitics are read
set -e
cd "$(dirname "$0")/../.."

release=${1:-build}
build=build/registers
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
library=$FLOW_HOME/platforms/ihp-sg13g2/lib
database=$release/flow/results/ihp-sg13g2/memc/final/6_final.odb
runs="workload_3d passthrough blanking"

for tool in yosys verilator openroad python3; do
  command -v $tool > /dev/null || { echo "REGISTERS FAIL: no $tool"; exit 1; }
done
for file in $database $release/views/memc.v $release/views/memc_typ.spef $release/views/memc_slow.spef; do
  [ -r $file ] || { echo "REGISTERS FAIL: no $file"; exit 1; }
done
for run in $runs; do
  [ -r $release/scripts/power/activity/$run.saif.gz ] || { echo "REGISTERS FAIL: no activity of $run"; exit 1; }
done
rm -rf $build/logs
mkdir -p $build/logs
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# register list, one flop cell per register and clock, arrays as words; then with hold enables as flop enables
read="read_liberty -lib $library/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
  read_slang $rtl --top memc
  hierarchy -top memc
  proc
  flatten
  memory_collect
  memory_map"
yosys -q -l $build/logs/yosys.log -p "$read
  write_rtlil $build/memc.il
  opt_expr
  opt_clean
  opt_dff
  opt_clean
  write_rtlil $build/memc_holds.il
" > /dev/null || { tail -20 $build/logs/yosys.log; echo "REGISTERS FAIL: no register list"; exit 1; }
python3 scripts/activity/monitor.py $build/memc.il $build/register_activity.sv $build/groups.json scripts/activity/enables.txt ||
  { echo "REGISTERS FAIL: no monitor"; exit 1; }

# the locked testbench with the monitor bound into it
sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' $cells/verilog/sg13g2_stdcell.v > $build/sg13g2_slgcp_1.v
cp $cells/verilog/sg13g2_udp.v $build/sg13g2_udp.v
# shellcheck disable=SC2086
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module memc_tb --Mdir $build/obj -o memc_tb_registers \
  $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $build/sg13g2_udp.v $build/sg13g2_slgcp_1.v \
  $rtl $bench $build/register_activity.sv > $build/logs/build.log 2>&1 ||
  { tail -30 $build/logs/build.log; echo "REGISTERS FAIL: simulation not built"; exit 1; }

for run in $runs; do
  $build/obj/memc_tb_registers +test=$run +period_ns=8.333 > $build/logs/$run.log 2>&1 || true
  if ! grep -q '^BENCH PASS' $build/logs/$run.log || ! grep -q '^REGISTERS group' $build/logs/$run.log; then
    grep -E '^BENCH|FAIL|Error' $build/logs/$run.log | head -5
    echo "REGISTERS FAIL: $run gave no pass or no counts"
    exit 1
  fi
  grep -E '^FIGURE .*_(start|end)_ns' $build/logs/$run.log | sed "s/^/$run: /"
done

# clock loads at the typical corner
DATABASE=$database SPEF=$release/views/memc_typ.spef \
  openroad -no_init -no_splash -threads 4 -exit scripts/activity/clock_loads.tcl > $build/logs/clock_loads.log 2>&1 || true
loads=$(grep '^CLOCK ' $build/logs/clock_loads.log) || { tail -5 $build/logs/clock_loads.log; echo "REGISTERS FAIL: no clock loads"; exit 1; }
echo "$loads"
value() { echo "$loads" | sed -n "s/.* $1 \([0-9.]*\).*/\1/p"; }

# counts against the netlist's activity, then the candidates' enables timed at the slow corner
table() {
  python3 scripts/activity/table.py --groups $build/groups.json --logs $build/logs \
    --library $library/sg13g2_stdcell_typ_1p20V_25C.lib --netlist $release/views/memc.v \
    --saif $release/scripts/power/activity --holds $build/memc_holds.il \
    --sink-slew "$(value sink_slew)" --gate-slew "$(value gate_slew)" --gate-load "$(value gate_load)" \
    --branch-load "$(value branch_load)" --leaf-load "$(value leaf_load)" \
    --timing-request $build/timing_request.txt --output $build/table.json --report $build/report.md "$@"
}
table > $build/logs/table.log || { cat $build/logs/table.log; echo "REGISTERS FAIL: counts do not hold"; exit 1; }
DATABASE=$database SPEF=$release/views/memc_slow.spef REQUEST=$build/timing_request.txt RESULT=$build/enable_timing.txt \
  openroad -no_init -no_splash -threads 4 -exit scripts/activity/enable_timing.tcl > $build/logs/enable_timing.log 2>&1 || true
grep -q '^TIMING [0-9]* candidates' $build/logs/enable_timing.log ||
  { grep FAIL $build/logs/enable_timing.log; tail -3 $build/logs/enable_timing.log; echo "REGISTERS FAIL: no enable timing"; exit 1; }
table --timing $build/enable_timing.txt > $build/logs/table.log || { cat $build/logs/table.log; echo "REGISTERS FAIL"; exit 1; }
cat $build/logs/table.log
echo "report $build/report.md, figures $build/table.json"
echo "REGISTERS PASS"
