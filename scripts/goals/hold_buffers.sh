#!/bin/sh
# usage: scripts/goals/hold_buffers.sh [database.odb [slow.spef|none|global_routing fast.spef|none|global_routing]]
# with no arguments the final database and the extracted views
cd "$(dirname "$0")/../.."

database=${1:-build/flow/results/ihp-sg13g2/memc/final/6_final.odb}
slow=${2:-build/views/memc_slow.spef}
fast=${3:-build/views/memc_fast.spef}
log=${HOLD_BUFFERS_LOG:-build/measure/hold_buffers.log}
mkdir -p "$(dirname "$log")"

DATABASE=$database SPEF_SLOW=$slow SPEF_FAST=$fast \
  openroad -no_init -no_splash -threads 4 -exit scripts/goals/hold_buffers.tcl > "$log" 2>&1
status=$?
echo "buffers one a line: grep '^BUFFER' $log"
grep -v '^BUFFER ' "$log"
if [ $status -ne 0 ] || ! grep -q '^HOLD BUFFERS PASS' "$log"; then
  grep -q '^HOLD BUFFERS FAIL' "$log" || echo "HOLD BUFFERS FAIL: the check did not finish"
  exit 1
fi
