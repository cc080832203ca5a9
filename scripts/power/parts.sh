#!/bin/sh
# usage: scripts/power/parts.sh [database.odb [parasitics.spef|none|global_routing [activity folder [power.tcl log folder]]]]
# with no arguments the final database, the typical corner's extraction and the idle-power check's activity and logs
cd "$(dirname "$0")/../.."

database=${1:-build/flow/results/ihp-sg13g2/memc/final/6_final.odb}
spef=${2:-build/views/memc_typ.spef}
activity=${3:-build/scripts/power/activity}
power_logs=${4:-}
out=${PARTS_DIR:-build/measure/parts}
runs="workload_3d passthrough blanking"

for file in "$database" "$spef"; do
  if [ "$file" != none ] && [ "$file" != global_routing ] && [ ! -r "$file" ]; then
    echo "POWER PARTS FAIL: no file $file"
    exit 1
  fi
done
for run in $runs; do
  if [ ! -r "$activity/$run.saif.gz" ]; then
    echo "POWER PARTS FAIL: no activity $activity/$run.saif.gz"
    exit 1
  fi
done
mkdir -p "$out"

part() {
  power_log=
  [ -n "$power_logs" ] && power_log=$power_logs/$1.power.log
  DATABASE=$database SPEF=$spef SCOPE=memc_tb/dut ACTIVITY=$activity/$1.saif.gz POWER_LOG=$power_log \
    openroad -no_init -no_splash -threads 1 -exit scripts/power/parts.tcl > "$out/$1.log" 2>&1
}

# two runs at a time
part workload_3d &
part passthrough &
wait
part blanking

status=0
for run in $runs; do
  echo "$run:"
  sed -n '/^activity annotates/,$p' "$out/$run.log" | grep -v '^PART \|^UNIT '
  grep -q '^POWER PARTS PASS' "$out/$run.log" || { tail -3 "$out/$run.log"; status=1; }
  echo
done

# parts of the three runs side by side, in mW
awk '/^PART / { split(FILENAME, path, "/"); run = path[length(path)]; sub(/\.log$/, "", run)
       if (!(($2) in seen)) { seen[$2] = 1; order[++count] = $2 }
       power[$2, run] = $12; total[run] += $12; if (run == "workload_3d") cells[$2] = $4 }
     END { printf "%-14s %6s %12s %12s %12s\n", "part", "cells", "workload_3d", "passthrough", "blanking"
           for (i = 1; i <= count; i++) {
             key = order[i]
             printf "%-14s %6s %12s %12s %12s\n", key, cells[key], power[key, "workload_3d"], power[key, "passthrough"], power[key, "blanking"]
           }
           printf "%-14s %6s %12.4f %12.4f %12.4f\n", "total", "", total["workload_3d"], total["passthrough"], total["blanking"] }' "$out/workload_3d.log" "$out/passthrough.log" "$out/blanking.log"
echo "logs in $out"
if [ $status -ne 0 ]; then
  echo "POWER PARTS FAIL"
  exit 1
fi
echo "POWER PARTS PASS"
