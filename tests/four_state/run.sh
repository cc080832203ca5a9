#!/bin/sh
# usage: tests/four_state/run.sh [rtl folder]; BUILD sets the build folder
set -e
cd "$(dirname "$0")/../.."

rtl_dir=${1:-rtl}
build=${BUILD:-build/four_state}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p $build

# the clock gate's cell model alone, with the primitives it needs
sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' $cells/sg13g2_stdcell.v > $build/sg13g2_slgcp_1.v
grep -q sg13g2_slgcp_1 $build/sg13g2_slgcp_1.v

rtl=$(python3 -c 'import json, sys; print(" ".join(name.replace("rtl/", sys.argv[1] + "/", 1) for name in json.load(open("design.json"))["files"]))' "$rtl_dir")

# concurrent assertions are left to the Verilator bench
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s four_state_tb -o $build/four_state.vvp \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $cells/sg13g2_udp.v $build/sg13g2_slgcp_1.v \
  $rtl tests/four_state/four_state_tb.sv > $build/build.log 2>&1 || { grep -v 'sorry: constant selects' $build/build.log | tail -40; exit 1; }

vvp -n $build/four_state.vvp > $build/four_state.log 2>&1 || true
grep -v '^WARNING' $build/four_state.log | tail -25
[ "$(grep -E '^FOUR STATE (PASS|FAIL)' $build/four_state.log | tail -1)" = "FOUR STATE PASS" ]
