#!/bin/sh
# usage: tb/run_bench.sh [plusargs entry ...]; with none, every run in design.json
set -e
cd "$(dirname "$0")/.."

build=build/bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build/logs

# the clock gate's cell model alone, with the primitives it needs
sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' $cells/sg13g2_stdcell.v > $build/sg13g2_slgcp_1.v
cp $cells/sg13g2_udp.v $build/sg13g2_udp.v

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module memc_tb --Mdir $build/obj -o memc_tb \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $build/sg13g2_udp.v $build/sg13g2_slgcp_1.v \
  $rtl $bench > $build/logs/build.log 2>&1 || { tail -40 $build/logs/build.log; exit 1; }

if [ $# -eq 0 ]; then
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $build/runs.txt
else
  printf '%s\n' "$@" > $build/runs.txt
fi

status=0
while read -r entry; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  $build/obj/memc_tb $entry +period_ns=8.333 > "$build/logs/$name.log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/logs/$name.log" | tail -1)
  [ "$verdict" = "BENCH PASS" ] || status=1
  printf '%-28s %6.1f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "${verdict:-no verdict}"
  grep '^FIGURE' "$build/logs/$name.log" | sed 's/^/    /' || true
done < $build/runs.txt
exit $status
