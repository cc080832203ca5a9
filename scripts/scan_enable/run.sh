#!/bin/sh
# usage: scripts/scan_enable/run.sh [final.odb [slow.spef [shift period in ns]]]
set -e
cd "$(dirname "$0")/../.."
[ $# -ge 1 ] && export SCAN_ENABLE_ODB="$1"
[ $# -ge 2 ] && export SCAN_ENABLE_SPEF="$2"
[ $# -ge 3 ] && export SCAN_ENABLE_PERIOD_NS="$3"
mkdir -p build/scripts/scan_enable
openroad -no_init -no_splash -exit scripts/scan_enable/arrival.tcl 2>&1 | tee build/scripts/scan_enable/arrival.log
grep -q '^PASS scan-enable$' build/scripts/scan_enable/arrival.log
