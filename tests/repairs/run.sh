#!/bin/sh
# usage: tests/repairs/run.sh [build folder]; RTL_DIR replaces rtl/ (for instance an older release extracted elsewhere)
set -e
cd "$(dirname "$0")/../.."

build=${1:-${BUILD_DIR:-build/repairs}}
rtl_dir=${RTL_DIR:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build/logs"

# the clock gate's cell model alone, with the primitives it needs
sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' $cells/sg13g2_stdcell.v > "$build/sg13g2_slgcp_1.v"
cp $cells/sg13g2_udp.v "$build/sg13g2_udp.v"

rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f[3:] for f in json.load(open("design.json"))["files"]))' "$rtl_dir")

# shellcheck disable=SC2086
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module memc_repairs_tb --Mdir "$build/obj" -o memc_repairs_tb \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  "$build/sg13g2_udp.v" "$build/sg13g2_slgcp_1.v" \
  $rtl tests/repairs/memc_repairs_tb.sv > "$build/logs/build.log" 2>&1 || { tail -40 "$build/logs/build.log"; exit 1; }

status=0
for entry in +test=done_reset +test=framing_reset +test=pause_3d +test=pause_passthrough +test=pause_2d; do
  name=${entry#+test=}
  start=$(date +%s.%N)
  "$build/obj/memc_repairs_tb" $entry +period_ns=8.333 > "$build/logs/$name.log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/logs/$name.log" | tail -1)
  [ "$verdict" = "BENCH PASS" ] || status=1
  printf '%-20s %6.1f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "${verdict:-no verdict}"
  grep -E '^(TRIAL|PAUSE|END)' "$build/logs/$name.log" | sed 's/^/    /' || true
done
exit $status
