#!/bin/sh
# usage: scripts/power/run.sh [database.odb [parasitics.spef]]
# with no arguments the flow's final database and its SPEF; with a database alone, placement estimates
set -e
cd "$(dirname "$0")/../.."

results=build/flow/results/ihp-sg13g2/memc/final
if [ $# -eq 0 ]; then
  database=$results/6_final.odb
  spef=$results/6_final.spef
else
  database=$1
  spef=${2:-none}
fi
build=build/scripts/power
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
threads=${THREADS:-4}
runs="workload_3d passthrough blanking"
limit=0.15

for file in "$database" "$spef"; do
  if [ "$file" != none ] && [ ! -r "$file" ]; then
    echo "IDLE POWER FAIL: no file $file"
    exit 1
  fi
done
rm -rf $build/activity $build/logs
mkdir -p $build/activity $build/logs

# the flow may rewrite its results meanwhile, so work on copies
cp "$database" $build/memc.odb
if [ "$spef" != none ]; then
  cp "$spef" $build/memc.spef
  parasitics=$build/memc.spef
else
  parasitics=none
fi
echo "database $database, parasitics ${spef}"
DATABASE=$build/memc.odb NETLIST=$build/memc.v SIMULATION_NETLIST=$build/memc_simulation.v \
  openroad -no_init -no_splash -exit scripts/power/netlist.tcl \
  > $build/logs/netlist.log 2>&1 || { tail -5 $build/logs/netlist.log; echo "IDLE POWER FAIL: no netlist"; exit 1; }

# testbench on the netlist, with a SAIF dump of its nets over the run's window
# the build takes a while, so it is kept while the netlist and the testbench stay as they are
# Verilator leaves the timing checks' delayed inputs undriven, so the flops would never load: wire the cells' inputs straight
# the flop primitive loads at once, so a flop behind a clock gate took what its neighbour had just loaded: load it nonblocking, as in RTL
others=$(grep -o '^ *sg13g2_[a-z0-9]*df[a-z0-9_]*' $build/memc.v | sort -u | grep -v 'sg13g2_sdfrbpq_' || true)
if [ -n "$others" ]; then
  echo "IDLE POWER FAIL: no nonblocking model for" $others
  exit 1
fi
sed -e 's/delayed_//g' -e 's/^\(\s*\)ihp_dff_r (/\1nonblocking_dff_r flop (/' $cells/sg13g2_stdcell.v > $build/sg13g2_stdcell.v
cp $cells/sg13g2_udp.v $build/
sources="$build/memc_simulation.v $build/sg13g2_stdcell.v scripts/power/nonblocking_dff_r.v tb/memc_tb.sv scripts/power/activity.vlt scripts/power/activity_window.sv scripts/power/activity_main.cpp"
# shellcheck disable=SC2086
inputs=$(cat $sources | md5sum | cut -d' ' -f1)
if [ -x $build/obj/memc_tb_activity ] && [ "$(cat $build/obj/inputs.md5 2>/dev/null)" = "$inputs" ]; then
  echo "simulation reused"
else
  rm -rf $build/obj
  # shellcheck disable=SC2086
  verilator --cc --exe --build --timing -j "$threads" --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module memc_tb --Mdir $build/obj -o memc_tb_activity \
    scripts/power/activity.vlt \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $build/sg13g2_udp.v scripts/power/nonblocking_dff_r.v $build/sg13g2_stdcell.v $build/memc_simulation.v \
    tb/memc_tb.sv scripts/power/activity_window.sv scripts/power/activity_main.cpp \
    > $build/logs/build.log 2>&1 || { tail -20 $build/logs/build.log; echo "IDLE POWER FAIL: simulation not built"; exit 1; }
  echo "$inputs" > $build/obj/inputs.md5
fi

for run in $runs; do
  (
    $build/obj/memc_tb_activity +test=$run +period_ns=8.333 +saif=$build/activity/$run.full.saif > $build/logs/$run.log 2>&1 &&
    python3 scripts/power/saif_pins.py memc_tb/dut $build/activity/$run.full.saif $build/memc.v \
      $build/activity/$run.saif >> $build/logs/$run.log 2>&1 &&
    rm $build/activity/$run.full.saif &&
    DATABASE=$build/memc.odb SPEF=$parasitics SCOPE=memc_tb/dut ACTIVITY=$build/activity/$run.saif \
      openroad -no_init -no_splash -threads 1 -exit scripts/power/power.tcl > $build/logs/$run.power.log 2>&1 &&
    gzip -9 -f $build/activity/$run.saif
  ) &
done
wait

status=0
for run in $runs; do
  grep -q '^BENCH PASS' $build/logs/$run.log || { echo "$run: bench did not pass"; status=1; }
  grep -E '^FIGURE (workload|passthrough|blanking)_|^ACTIVITY' $build/logs/$run.log | sed "s/^/$run: /"
  grep -q '^POWER' $build/logs/$run.power.log || { echo "$run: no power figure"; grep -E '^(FAIL|Error)' $build/logs/$run.power.log; status=1; }
  if [ -r $build/activity/$run.saif.gz ]; then
    echo "$run: activity $build/activity/$run.saif.gz, $(du -k $build/activity/$run.saif.gz | cut -f1) kB"
  fi
done
[ $status -eq 0 ] || { echo "IDLE POWER FAIL"; exit 1; }

# figures and ratios
for run in $runs; do
  grep -h '^POWER' $build/logs/$run.power.log | sed "s/^POWER/$run/"
  grep -h '^ANNOTATED' $build/logs/$run.power.log | sed "s/^ANNOTATED/$run: annotated/"
done
full=$(awk '/^POWER/ { print $3 }' $build/logs/workload_3d.power.log)
verdict=PASS
for run in passthrough blanking; do
  idle=$(awk '/^POWER/ { print $3 }' $build/logs/$run.power.log)
  ratio=$(awk -v idle="$idle" -v full="$full" 'BEGIN { printf "%.3f", idle / full }')
  result=$(awk -v ratio="$ratio" -v limit=$limit 'BEGIN { print (ratio <= limit) ? "ok" : "FAIL" }')
  echo "ratio $run / workload_3d = $ratio (limit $limit) $result"
  [ "$result" = ok ] || verdict=FAIL
done
[ "$parasitics" = none ] && echo "figures are placement estimates"

# table of the three runs, also kept beside the activity
table=$build/power_table.txt
{
  echo "database $database, parasitics ${spef}, typical corner"
  printf '%-12s %10s %10s %12s %11s %11s %9s  %s\n' run start_ns end_ns cells_mW macros_mW total_mW cells/full activity
  for run in $runs; do
    window=${run%_3d}
    start=$(awk -v key="${window}_start_ns" '$1 == "FIGURE" && $2 == key { print $3 }' $build/logs/$run.log)
    end=$(awk -v key="${window}_end_ns" '$1 == "FIGURE" && $2 == key { print $3 }' $build/logs/$run.log)
    if [ -z "$start" ] || [ -z "$end" ]; then
      echo "IDLE POWER FAIL: no window figures in $build/logs/$run.log" >&2
      exit 1
    fi
    awk -v run=$run -v start="$start" -v end="$end" -v full="$full" -v activity=activity/$run.saif.gz \
      '/^POWER/ { printf "%-12s %10s %10s %12.3f %11.3f %11.3f %9.3f  %s\n", run, start, end, $3, $8, $6, $3 / full, activity }' \
      $build/logs/$run.power.log
  done
} > $table
cat $table
echo "table $table"
echo "IDLE POWER $verdict"
[ $verdict = PASS ]
