#!/bin/bash
# the stricter antenna run on three small layouts: it passes the clean one and fails the two without a diode on Metal2,
# one of which the kit's own deck passes because its diode is joined through Metal3
set -euo pipefail
cd "$(dirname "$0")/../.."
work=${ANTENNA_TEST_DIR:-build/antenna_strict_cases}
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
"${PYTHON_EXE:-python3}" tests/antenna_strict/make_cases.py "$work/cases.gds"

status=0
for case in clean no_diode late_diode; do
    result=0
    ANTENNA_GDS="$work/cases.gds" ANTENNA_TOP=$case ANTENNA_OUT="$work/$case" ANTENNA_THREADS=2 ANTENNA_HOURS=0.1 \
        scripts/antenna_strict/run.sh >"$work/$case.log" 2>&1 || result=$?
    tail -n 1 "$work/$case.log"
    if [ "$case" = clean ]; then
        grep -qx "PASS antenna-strict" "$work/$case.log" && [ $result = 0 ] || { echo "FAIL: the clean layout did not pass"; status=1; }
    else
        grep -q "^FAIL antenna-strict: 1 gates over" "$work/$case.log" && [ $result = 1 ] || { echo "FAIL: $case was not caught"; status=1; }
        grep -q "Ant.b_Metal2 ratio 401.0" "$work/$case.log" || { echo "FAIL: $case was not caught on Metal2 at ratio 401"; status=1; }
    fi
done
[ $status = 0 ] && echo "PASS antenna-strict cases"
exit $status
