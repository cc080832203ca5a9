#!/bin/sh
# usage: scripts/goals/buffer_series.sh [database.odb]
# with no argument the final database
cd "$(dirname "$0")/../.."

database=${1:-build/flow/results/ihp-sg13g2/memc/final/6_final.odb}
log=${BUFFER_SERIES_LOG:-build/measure/buffer_series.log}
mkdir -p "$(dirname "$log")"

DATABASE=$database openroad -no_init -no_splash -exit scripts/goals/buffer_series.tcl > "$log" 2>&1
status=$?
grep '^SERIES \(reset\|control\)' "$log"
echo "every net over the limit, data included: grep '^SERIES' $log"
sed -n '/^class /,$p' "$log"
if [ $status -ne 0 ] || ! grep -q '^BUFFER SERIES PASS' "$log"; then
  grep -q '^BUFFER SERIES FAIL' "$log" || { tail -5 "$log"; echo "BUFFER SERIES FAIL: the check did not finish"; }
  exit 1
fi
