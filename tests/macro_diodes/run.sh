#!/bin/sh
# check_macro_diodes on the final block passes, and fails once a net with several SRAM inputs loses one of its diodes
# usage: tests/macro_diodes/run.sh FINAL_ODB
set -u
odb=${1:?final odb}
[ -f "$odb" ] || { echo "macro diode cases: FAIL: $odb not found"; exit 1; }
export PROJECT_ROOT=${PROJECT_ROOT:-$(pwd)}
export MACRO_DIODES_ODB=$odb
logs=build/tests/macro_diodes
mkdir -p $logs
status=0
MACRO_DIODES_CASE=clean openroad -no_init -no_splash -exit tests/macro_diodes/check.tcl >$logs/clean.log 2>&1
code=$?
cat $logs/clean.log | grep 'macro diode'
if [ $code -eq 0 ] && grep -q '^macro diodes (clean): ' $logs/clean.log && ! grep -q 'without a diode' $logs/clean.log; then
    echo "macro diode cases: clean passes"
else
    echo "macro diode cases: FAIL: the clean block fails (exit $code, $logs/clean.log)"; status=1
fi
MACRO_DIODES_CASE=shared openroad -no_init -no_splash -exit tests/macro_diodes/check.tcl >$logs/shared.log 2>&1
code=$?
cat $logs/shared.log | grep 'macro diode'
if [ $code -ne 0 ] && grep -q '^macro diodes (shared): 1 pins without a diode within reach' $logs/shared.log; then
    echo "macro diode cases: shared fails, as it should"
else
    echo "macro diode cases: FAIL: a pin without a diode of its own was not caught (exit $code, $logs/shared.log)"; status=1
fi
exit $status
