include = "signoff/memc.limits.toml"
design = "design.json"
patience = 3

# the register port's clock comes from the core clock's source at half its rate, and paths between the two are timed as synchronous
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/flow/results/ihp-sg13g2/memc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/memc/final/6_final.odb"
gds = "build/views/memc.gds"

# the views kept in the repository, against those of this build
[[rebuilt]]
committed = "views/memc.lef"
built = "build/views/memc.lef"

[[rebuilt]]
committed = "views/memc_slow.lib"
built = "build/views/memc_slow.lib"

[[rebuilt]]
committed = "views/memc_typ.lib"
built = "build/views/memc_typ.lib"

[[rebuilt]]
committed = "views/memc_fast.lib"
built = "build/views/memc_fast.lib"

[[rebuilt]]
committed = "views/memc_func.sdc"
built = "build/views/memc_func.sdc"

[[rebuilt]]
committed = "views/memc_shift.sdc"
built = "build/views/memc_shift.sdc"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# the kit's main DRC rules; the extra rule sets, which the release bar leaves out over 10,000 cells, take over two
# hours flat and run apart from sign-off by `make drc-extra` on the same GDS
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/memc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/memc_shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "reset ports, asserted and released through two flops of their own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

# cases at a core reset and at a pause in the next picture's input, beside the locked bench
[[extra_bench]]
top = "memc_repairs_tb"
files = ["tests/repairs/memc_repairs_tb.sv"]
plusargs = ["+test=done_reset", "+test=framing_reset", "+test=pause_3d", "+test=pause_passthrough", "+test=pause_2d"]

# release 1.1 draws at most 90% of release 1.0.1's full load (56.34 mW)
[[goal]]
figure = "power_mw"
max = 50.7

# full load from the sustained 3D run, over its steady-state block rows
[power]
workload = "test=workload_3d"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# the chip feeds the block where its TopMetal2 straps, 150 um apart for each net, cross the TopMetal1 straps
# written by scripts/power/feed_points.tcl from the floorplan
sources.VDD = [
    ["TopMetal1", 63.98, 86.34],
    ["TopMetal1", 63.98, 236.34],
    ["TopMetal1", 63.98, 386.34],
    ["TopMetal1", 63.98, 536.34],
    ["TopMetal1", 63.98, 686.34],
    ["TopMetal1", 63.98, 836.34],
    ["TopMetal1", 63.98, 986.34],
    ["TopMetal1", 63.98, 1136.34],
    ["TopMetal1", 63.98, 1286.34],
    ["TopMetal1", 63.98, 1436.34],
    ["TopMetal1", 63.98, 1586.34],
    ["TopMetal1", 139.58, 86.34],
    ["TopMetal1", 139.58, 236.34],
    ["TopMetal1", 139.58, 386.34],
    ["TopMetal1", 139.58, 536.34],
    ["TopMetal1", 139.58, 686.34],
    ["TopMetal1", 139.58, 836.34],
    ["TopMetal1", 139.58, 986.34],
    ["TopMetal1", 139.58, 1136.34],
    ["TopMetal1", 139.58, 1286.34],
    ["TopMetal1", 139.58, 1436.34],
    ["TopMetal1", 139.58, 1586.34],
    ["TopMetal1", 215.18, 86.34],
    ["TopMetal1", 215.18, 236.34],
    ["TopMetal1", 215.18, 386.34],
    ["TopMetal1", 215.18, 536.34],
    ["TopMetal1", 215.18, 686.34],
    ["TopMetal1", 215.18, 836.34],
    ["TopMetal1", 215.18, 986.34],
    ["TopMetal1", 215.18, 1136.34],
    ["TopMetal1", 215.18, 1286.34],
    ["TopMetal1", 215.18, 1436.34],
    ["TopMetal1", 215.18, 1586.34],
    ["TopMetal1", 290.78, 86.34],
    ["TopMetal1", 290.78, 236.34],
    ["TopMetal1", 290.78, 386.34],
    ["TopMetal1", 290.78, 536.34],
    ["TopMetal1", 290.78, 686.34],
    ["TopMetal1", 290.78, 836.34],
    ["TopMetal1", 290.78, 986.34],
    ["TopMetal1", 290.78, 1136.34],
    ["TopMetal1", 290.78, 1286.34],
    ["TopMetal1", 290.78, 1436.34],
    ["TopMetal1", 290.78, 1586.34],
    ["TopMetal1", 366.38, 86.34],
    ["TopMetal1", 366.38, 236.34],
    ["TopMetal1", 366.38, 386.34],
    ["TopMetal1", 366.38, 536.34],
    ["TopMetal1", 366.38, 686.34],
    ["TopMetal1", 366.38, 836.34],
    ["TopMetal1", 366.38, 986.34],
    ["TopMetal1", 366.38, 1136.34],
    ["TopMetal1", 366.38, 1286.34],
    ["TopMetal1", 366.38, 1436.34],
    ["TopMetal1", 366.38, 1586.34],
    ["TopMetal1", 441.98, 86.34],
    ["TopMetal1", 441.98, 236.34],
    ["TopMetal1", 441.98, 386.34],
    ["TopMetal1", 441.98, 536.34],
    ["TopMetal1", 441.98, 686.34],
    ["TopMetal1", 441.98, 836.34],
    ["TopMetal1", 441.98, 986.34],
    ["TopMetal1", 441.98, 1136.34],
    ["TopMetal1", 441.98, 1286.34],
    ["TopMetal1", 441.98, 1436.34],
    ["TopMetal1", 441.98, 1586.34],
    ["TopMetal1", 517.58, 86.34],
    ["TopMetal1", 517.58, 236.34],
    ["TopMetal1", 517.58, 386.34],
    ["TopMetal1", 517.58, 536.34],
    ["TopMetal1", 517.58, 686.34],
    ["TopMetal1", 517.58, 836.34],
    ["TopMetal1", 517.58, 986.34],
    ["TopMetal1", 517.58, 1136.34],
    ["TopMetal1", 517.58, 1286.34],
    ["TopMetal1", 517.58, 1436.34],
    ["TopMetal1", 517.58, 1586.34],
    ["TopMetal1", 593.18, 86.34],
    ["TopMetal1", 593.18, 236.34],
    ["TopMetal1", 593.18, 386.34],
    ["TopMetal1", 593.18, 536.34],
    ["TopMetal1", 593.18, 686.34],
    ["TopMetal1", 593.18, 836.34],
    ["TopMetal1", 593.18, 986.34],
    ["TopMetal1", 593.18, 1136.34],
    ["TopMetal1", 593.18, 1286.34],
    ["TopMetal1", 593.18, 1436.34],
    ["TopMetal1", 593.18, 1586.34],
    ["TopMetal1", 668.78, 86.34],
    ["TopMetal1", 668.78, 236.34],
    ["TopMetal1", 668.78, 386.34],
    ["TopMetal1", 668.78, 536.34],
    ["TopMetal1", 668.78, 686.34],
    ["TopMetal1", 668.78, 836.34],
    ["TopMetal1", 668.78, 986.34],
    ["TopMetal1", 668.78, 1136.34],
    ["TopMetal1", 668.78, 1286.34],
    ["TopMetal1", 668.78, 1436.34],
    ["TopMetal1", 668.78, 1586.34],
    ["TopMetal1", 744.38, 86.34],
    ["TopMetal1", 744.38, 236.34],
    ["TopMetal1", 744.38, 386.34],
    ["TopMetal1", 744.38, 536.34],
    ["TopMetal1", 744.38, 686.34],
    ["TopMetal1", 744.38, 836.34],
    ["TopMetal1", 744.38, 986.34],
    ["TopMetal1", 744.38, 1136.34],
    ["TopMetal1", 744.38, 1286.34],
    ["TopMetal1", 744.38, 1436.34],
    ["TopMetal1", 744.38, 1586.34],
    ["TopMetal1", 819.98, 86.34],
    ["TopMetal1", 819.98, 236.34],
    ["TopMetal1", 819.98, 386.34],
    ["TopMetal1", 819.98, 536.34],
    ["TopMetal1", 819.98, 686.34],
    ["TopMetal1", 819.98, 836.34],
    ["TopMetal1", 819.98, 986.34],
    ["TopMetal1", 819.98, 1136.34],
    ["TopMetal1", 819.98, 1286.34],
    ["TopMetal1", 819.98, 1436.34],
    ["TopMetal1", 819.98, 1586.34],
    ["TopMetal1", 895.58, 86.34],
    ["TopMetal1", 895.58, 236.34],
    ["TopMetal1", 895.58, 386.34],
    ["TopMetal1", 895.58, 536.34],
    ["TopMetal1", 895.58, 686.34],
    ["TopMetal1", 895.58, 836.34],
    ["TopMetal1", 895.58, 986.34],
    ["TopMetal1", 895.58, 1136.34],
    ["TopMetal1", 895.58, 1286.34],
    ["TopMetal1", 895.58, 1436.34],
    ["TopMetal1", 895.58, 1586.34],
    ["TopMetal1", 971.18, 86.34],
    ["TopMetal1", 971.18, 236.34],
    ["TopMetal1", 971.18, 386.34],
    ["TopMetal1", 971.18, 536.34],
    ["TopMetal1", 971.18, 686.34],
    ["TopMetal1", 971.18, 836.34],
    ["TopMetal1", 971.18, 986.34],
    ["TopMetal1", 971.18, 1136.34],
    ["TopMetal1", 971.18, 1286.34],
    ["TopMetal1", 971.18, 1436.34],
    ["TopMetal1", 971.18, 1586.34],
    ["TopMetal1", 1046.78, 86.34],
    ["TopMetal1", 1046.78, 236.34],
    ["TopMetal1", 1046.78, 386.34],
    ["TopMetal1", 1046.78, 536.34],
    ["TopMetal1", 1046.78, 686.34],
    ["TopMetal1", 1046.78, 836.34],
    ["TopMetal1", 1046.78, 986.34],
    ["TopMetal1", 1046.78, 1136.34],
    ["TopMetal1", 1046.78, 1286.34],
    ["TopMetal1", 1046.78, 1436.34],
    ["TopMetal1", 1046.78, 1586.34],
    ["TopMetal1", 1122.38, 86.34],
    ["TopMetal1", 1122.38, 236.34],
    ["TopMetal1", 1122.38, 386.34],
    ["TopMetal1", 1122.38, 536.34],
    ["TopMetal1", 1122.38, 686.34],
    ["TopMetal1", 1122.38, 836.34],
    ["TopMetal1", 1122.38, 986.34],
    ["TopMetal1", 1122.38, 1136.34],
    ["TopMetal1", 1122.38, 1286.34],
    ["TopMetal1", 1122.38, 1436.34],
    ["TopMetal1", 1122.38, 1586.34],
    ["TopMetal1", 1197.98, 86.34],
    ["TopMetal1", 1197.98, 236.34],
    ["TopMetal1", 1197.98, 386.34],
    ["TopMetal1", 1197.98, 536.34],
    ["TopMetal1", 1197.98, 686.34],
    ["TopMetal1", 1197.98, 836.34],
    ["TopMetal1", 1197.98, 986.34],
    ["TopMetal1", 1197.98, 1136.34],
    ["TopMetal1", 1197.98, 1286.34],
    ["TopMetal1", 1197.98, 1436.34],
    ["TopMetal1", 1197.98, 1586.34],
    ["TopMetal1", 1273.58, 86.34],
    ["TopMetal1", 1273.58, 236.34],
    ["TopMetal1", 1273.58, 386.34],
    ["TopMetal1", 1273.58, 536.34],
    ["TopMetal1", 1273.58, 686.34],
    ["TopMetal1", 1273.58, 836.34],
    ["TopMetal1", 1273.58, 986.34],
    ["TopMetal1", 1273.58, 1136.34],
    ["TopMetal1", 1273.58, 1286.34],
    ["TopMetal1", 1273.58, 1436.34],
    ["TopMetal1", 1273.58, 1586.34],
    ["TopMetal1", 1349.18, 86.34],
    ["TopMetal1", 1349.18, 236.34],
    ["TopMetal1", 1349.18, 386.34],
    ["TopMetal1", 1349.18, 536.34],
    ["TopMetal1", 1349.18, 686.34],
    ["TopMetal1", 1349.18, 836.34],
    ["TopMetal1", 1349.18, 986.34],
    ["TopMetal1", 1349.18, 1136.34],
    ["TopMetal1", 1349.18, 1286.34],
    ["TopMetal1", 1349.18, 1436.34],
    ["TopMetal1", 1349.18, 1586.34],
    ["TopMetal1", 1424.78, 86.34],
    ["TopMetal1", 1424.78, 236.34],
    ["TopMetal1", 1424.78, 386.34],
    ["TopMetal1", 1424.78, 536.34],
    ["TopMetal1", 1424.78, 686.34],
    ["TopMetal1", 1424.78, 836.34],
    ["TopMetal1", 1424.78, 986.34],
    ["TopMetal1", 1424.78, 1136.34],
    ["TopMetal1", 1424.78, 1286.34],
    ["TopMetal1", 1424.78, 1436.34],
    ["TopMetal1", 1424.78, 1586.34],
    ["TopMetal1", 1500.38, 86.34],
    ["TopMetal1", 1500.38, 236.34],
    ["TopMetal1", 1500.38, 386.34],
    ["TopMetal1", 1500.38, 536.34],
    ["TopMetal1", 1500.38, 686.34],
    ["TopMetal1", 1500.38, 836.34],
    ["TopMetal1", 1500.38, 986.34],
    ["TopMetal1", 1500.38, 1136.34],
    ["TopMetal1", 1500.38, 1286.34],
    ["TopMetal1", 1500.38, 1436.34],
    ["TopMetal1", 1500.38, 1586.34],
    ["TopMetal1", 1575.98, 86.34],
    ["TopMetal1", 1575.98, 236.34],
    ["TopMetal1", 1575.98, 386.34],
    ["TopMetal1", 1575.98, 536.34],
    ["TopMetal1", 1575.98, 686.34],
    ["TopMetal1", 1575.98, 836.34],
    ["TopMetal1", 1575.98, 986.34],
    ["TopMetal1", 1575.98, 1136.34],
    ["TopMetal1", 1575.98, 1286.34],
    ["TopMetal1", 1575.98, 1436.34],
    ["TopMetal1", 1575.98, 1586.34],
    ["TopMetal1", 1651.58, 86.34],
    ["TopMetal1", 1651.58, 236.34],
    ["TopMetal1", 1651.58, 386.34],
    ["TopMetal1", 1651.58, 536.34],
    ["TopMetal1", 1651.58, 686.34],
    ["TopMetal1", 1651.58, 836.34],
    ["TopMetal1", 1651.58, 986.34],
    ["TopMetal1", 1651.58, 1136.34],
    ["TopMetal1", 1651.58, 1286.34],
    ["TopMetal1", 1651.58, 1436.34],
    ["TopMetal1", 1651.58, 1586.34],
    ["TopMetal1", 1727.18, 86.34],
    ["TopMetal1", 1727.18, 236.34],
    ["TopMetal1", 1727.18, 386.34],
    ["TopMetal1", 1727.18, 536.34],
    ["TopMetal1", 1727.18, 686.34],
    ["TopMetal1", 1727.18, 836.34],
    ["TopMetal1", 1727.18, 986.34],
    ["TopMetal1", 1727.18, 1136.34],
    ["TopMetal1", 1727.18, 1286.34],
    ["TopMetal1", 1727.18, 1436.34],
    ["TopMetal1", 1727.18, 1586.34],
    ["TopMetal1", 1802.78, 86.34],
    ["TopMetal1", 1802.78, 236.34],
    ["TopMetal1", 1802.78, 386.34],
    ["TopMetal1", 1802.78, 536.34],
    ["TopMetal1", 1802.78, 686.34],
    ["TopMetal1", 1802.78, 836.34],
    ["TopMetal1", 1802.78, 986.34],
    ["TopMetal1", 1802.78, 1136.34],
    ["TopMetal1", 1802.78, 1286.34],
    ["TopMetal1", 1802.78, 1436.34],
    ["TopMetal1", 1802.78, 1586.34],
    ["TopMetal1", 1878.38, 86.34],
    ["TopMetal1", 1878.38, 236.34],
    ["TopMetal1", 1878.38, 386.34],
    ["TopMetal1", 1878.38, 536.34],
    ["TopMetal1", 1878.38, 686.34],
    ["TopMetal1", 1878.38, 836.34],
    ["TopMetal1", 1878.38, 986.34],
    ["TopMetal1", 1878.38, 1136.34],
    ["TopMetal1", 1878.38, 1286.34],
    ["TopMetal1", 1878.38, 1436.34],
    ["TopMetal1", 1878.38, 1586.34],
    ["TopMetal1", 1953.98, 86.34],
    ["TopMetal1", 1953.98, 236.34],
    ["TopMetal1", 1953.98, 386.34],
    ["TopMetal1", 1953.98, 536.34],
    ["TopMetal1", 1953.98, 686.34],
    ["TopMetal1", 1953.98, 836.34],
    ["TopMetal1", 1953.98, 986.34],
    ["TopMetal1", 1953.98, 1136.34],
    ["TopMetal1", 1953.98, 1286.34],
    ["TopMetal1", 1953.98, 1436.34],
    ["TopMetal1", 1953.98, 1586.34],
    ["TopMetal1", 2029.58, 86.34],
    ["TopMetal1", 2029.58, 236.34],
    ["TopMetal1", 2029.58, 386.34],
    ["TopMetal1", 2029.58, 536.34],
    ["TopMetal1", 2029.58, 686.34],
    ["TopMetal1", 2029.58, 836.34],
    ["TopMetal1", 2029.58, 986.34],
    ["TopMetal1", 2029.58, 1136.34],
    ["TopMetal1", 2029.58, 1286.34],
    ["TopMetal1", 2029.58, 1436.34],
    ["TopMetal1", 2029.58, 1586.34],
    ["TopMetal1", 2105.18, 86.34],
    ["TopMetal1", 2105.18, 236.34],
    ["TopMetal1", 2105.18, 386.34],
    ["TopMetal1", 2105.18, 536.34],
    ["TopMetal1", 2105.18, 686.34],
    ["TopMetal1", 2105.18, 836.34],
    ["TopMetal1", 2105.18, 986.34],
    ["TopMetal1", 2105.18, 1136.34],
    ["TopMetal1", 2105.18, 1286.34],
    ["TopMetal1", 2105.18, 1436.34],
    ["TopMetal1", 2105.18, 1586.34],
    ["TopMetal1", 2180.78, 86.34],
    ["TopMetal1", 2180.78, 236.34],
    ["TopMetal1", 2180.78, 386.34],
    ["TopMetal1", 2180.78, 536.34],
    ["TopMetal1", 2180.78, 686.34],
    ["TopMetal1", 2180.78, 836.34],
    ["TopMetal1", 2180.78, 986.34],
    ["TopMetal1", 2180.78, 1136.34],
    ["TopMetal1", 2180.78, 1286.34],
    ["TopMetal1", 2180.78, 1436.34],
    ["TopMetal1", 2180.78, 1586.34],
    ["TopMetal1", 2256.38, 86.34],
    ["TopMetal1", 2256.38, 236.34],
    ["TopMetal1", 2256.38, 386.34],
    ["TopMetal1", 2256.38, 536.34],
    ["TopMetal1", 2256.38, 686.34],
    ["TopMetal1", 2256.38, 836.34],
    ["TopMetal1", 2256.38, 986.34],
    ["TopMetal1", 2256.38, 1136.34],
    ["TopMetal1", 2256.38, 1286.34],
    ["TopMetal1", 2256.38, 1436.34],
    ["TopMetal1", 2256.38, 1586.34],
]
sources.VSS = [
    ["TopMetal1", 28.98, 161.34],
    ["TopMetal1", 28.98, 311.34],
    ["TopMetal1", 28.98, 461.34],
    ["TopMetal1", 28.98, 611.34],
    ["TopMetal1", 28.98, 761.34],
    ["TopMetal1", 28.98, 911.34],
    ["TopMetal1", 28.98, 1061.34],
    ["TopMetal1", 28.98, 1211.34],
    ["TopMetal1", 28.98, 1361.34],
    ["TopMetal1", 28.98, 1511.34],
    ["TopMetal1", 104.58, 161.34],
    ["TopMetal1", 104.58, 311.34],
    ["TopMetal1", 104.58, 461.34],
    ["TopMetal1", 104.58, 611.34],
    ["TopMetal1", 104.58, 761.34],
    ["TopMetal1", 104.58, 911.34],
    ["TopMetal1", 104.58, 1061.34],
    ["TopMetal1", 104.58, 1211.34],
    ["TopMetal1", 104.58, 1361.34],
    ["TopMetal1", 104.58, 1511.34],
    ["TopMetal1", 180.18, 161.34],
    ["TopMetal1", 180.18, 311.34],
    ["TopMetal1", 180.18, 461.34],
    ["TopMetal1", 180.18, 611.34],
    ["TopMetal1", 180.18, 761.34],
    ["TopMetal1", 180.18, 911.34],
    ["TopMetal1", 180.18, 1061.34],
    ["TopMetal1", 180.18, 1211.34],
    ["TopMetal1", 180.18, 1361.34],
    ["TopMetal1", 180.18, 1511.34],
    ["TopMetal1", 255.78, 161.34],
    ["TopMetal1", 255.78, 311.34],
    ["TopMetal1", 255.78, 461.34],
    ["TopMetal1", 255.78, 611.34],
    ["TopMetal1", 255.78, 761.34],
    ["TopMetal1", 255.78, 911.34],
    ["TopMetal1", 255.78, 1061.34],
    ["TopMetal1", 255.78, 1211.34],
    ["TopMetal1", 255.78, 1361.34],
    ["TopMetal1", 255.78, 1511.34],
    ["TopMetal1", 331.38, 161.34],
    ["TopMetal1", 331.38, 311.34],
    ["TopMetal1", 331.38, 461.34],
    ["TopMetal1", 331.38, 611.34],
    ["TopMetal1", 331.38, 761.34],
    ["TopMetal1", 331.38, 911.34],
    ["TopMetal1", 331.38, 1061.34],
    ["TopMetal1", 331.38, 1211.34],
    ["TopMetal1", 331.38, 1361.34],
    ["TopMetal1", 331.38, 1511.34],
    ["TopMetal1", 406.98, 161.34],
    ["TopMetal1", 406.98, 311.34],
    ["TopMetal1", 406.98, 461.34],
    ["TopMetal1", 406.98, 611.34],
    ["TopMetal1", 406.98, 761.34],
    ["TopMetal1", 406.98, 911.34],
    ["TopMetal1", 406.98, 1061.34],
    ["TopMetal1", 406.98, 1211.34],
    ["TopMetal1", 406.98, 1361.34],
    ["TopMetal1", 406.98, 1511.34],
    ["TopMetal1", 482.58, 161.34],
    ["TopMetal1", 482.58, 311.34],
    ["TopMetal1", 482.58, 461.34],
    ["TopMetal1", 482.58, 611.34],
    ["TopMetal1", 482.58, 761.34],
    ["TopMetal1", 482.58, 911.34],
    ["TopMetal1", 482.58, 1061.34],
    ["TopMetal1", 482.58, 1211.34],
    ["TopMetal1", 482.58, 1361.34],
    ["TopMetal1", 482.58, 1511.34],
    ["TopMetal1", 558.18, 161.34],
    ["TopMetal1", 558.18, 311.34],
    ["TopMetal1", 558.18, 461.34],
    ["TopMetal1", 558.18, 611.34],
    ["TopMetal1", 558.18, 761.34],
    ["TopMetal1", 558.18, 911.34],
    ["TopMetal1", 558.18, 1061.34],
    ["TopMetal1", 558.18, 1211.34],
    ["TopMetal1", 558.18, 1361.34],
    ["TopMetal1", 558.18, 1511.34],
    ["TopMetal1", 633.78, 161.34],
    ["TopMetal1", 633.78, 311.34],
    ["TopMetal1", 633.78, 461.34],
    ["TopMetal1", 633.78, 611.34],
    ["TopMetal1", 633.78, 761.34],
    ["TopMetal1", 633.78, 911.34],
    ["TopMetal1", 633.78, 1061.34],
    ["TopMetal1", 633.78, 1211.34],
    ["TopMetal1", 633.78, 1361.34],
    ["TopMetal1", 633.78, 1511.34],
    ["TopMetal1", 709.38, 161.34],
    ["TopMetal1", 709.38, 311.34],
    ["TopMetal1", 709.38, 461.34],
    ["TopMetal1", 709.38, 611.34],
    ["TopMetal1", 709.38, 761.34],
    ["TopMetal1", 709.38, 911.34],
    ["TopMetal1", 709.38, 1061.34],
    ["TopMetal1", 709.38, 1211.34],
    ["TopMetal1", 709.38, 1361.34],
    ["TopMetal1", 709.38, 1511.34],
    ["TopMetal1", 784.98, 161.34],
    ["TopMetal1", 784.98, 311.34],
    ["TopMetal1", 784.98, 461.34],
    ["TopMetal1", 784.98, 611.34],
    ["TopMetal1", 784.98, 761.34],
    ["TopMetal1", 784.98, 911.34],
    ["TopMetal1", 784.98, 1061.34],
    ["TopMetal1", 784.98, 1211.34],
    ["TopMetal1", 784.98, 1361.34],
    ["TopMetal1", 784.98, 1511.34],
    ["TopMetal1", 860.58, 161.34],
    ["TopMetal1", 860.58, 311.34],
    ["TopMetal1", 860.58, 461.34],
    ["TopMetal1", 860.58, 611.34],
    ["TopMetal1", 860.58, 761.34],
    ["TopMetal1", 860.58, 911.34],
    ["TopMetal1", 860.58, 1061.34],
    ["TopMetal1", 860.58, 1211.34],
    ["TopMetal1", 860.58, 1361.34],
    ["TopMetal1", 860.58, 1511.34],
    ["TopMetal1", 936.18, 161.34],
    ["TopMetal1", 936.18, 311.34],
    ["TopMetal1", 936.18, 461.34],
    ["TopMetal1", 936.18, 611.34],
    ["TopMetal1", 936.18, 761.34],
    ["TopMetal1", 936.18, 911.34],
    ["TopMetal1", 936.18, 1061.34],
    ["TopMetal1", 936.18, 1211.34],
    ["TopMetal1", 936.18, 1361.34],
    ["TopMetal1", 936.18, 1511.34],
    ["TopMetal1", 1011.78, 161.34],
    ["TopMetal1", 1011.78, 311.34],
    ["TopMetal1", 1011.78, 461.34],
    ["TopMetal1", 1011.78, 611.34],
    ["TopMetal1", 1011.78, 761.34],
    ["TopMetal1", 1011.78, 911.34],
    ["TopMetal1", 1011.78, 1061.34],
    ["TopMetal1", 1011.78, 1211.34],
    ["TopMetal1", 1011.78, 1361.34],
    ["TopMetal1", 1011.78, 1511.34],
    ["TopMetal1", 1087.38, 161.34],
    ["TopMetal1", 1087.38, 311.34],
    ["TopMetal1", 1087.38, 461.34],
    ["TopMetal1", 1087.38, 611.34],
    ["TopMetal1", 1087.38, 761.34],
    ["TopMetal1", 1087.38, 911.34],
    ["TopMetal1", 1087.38, 1061.34],
    ["TopMetal1", 1087.38, 1211.34],
    ["TopMetal1", 1087.38, 1361.34],
    ["TopMetal1", 1087.38, 1511.34],
    ["TopMetal1", 1162.98, 161.34],
    ["TopMetal1", 1162.98, 311.34],
    ["TopMetal1", 1162.98, 461.34],
    ["TopMetal1", 1162.98, 611.34],
    ["TopMetal1", 1162.98, 761.34],
    ["TopMetal1", 1162.98, 911.34],
    ["TopMetal1", 1162.98, 1061.34],
    ["TopMetal1", 1162.98, 1211.34],
    ["TopMetal1", 1162.98, 1361.34],
    ["TopMetal1", 1162.98, 1511.34],
    ["TopMetal1", 1238.58, 161.34],
    ["TopMetal1", 1238.58, 311.34],
    ["TopMetal1", 1238.58, 461.34],
    ["TopMetal1", 1238.58, 611.34],
    ["TopMetal1", 1238.58, 761.34],
    ["TopMetal1", 1238.58, 911.34],
    ["TopMetal1", 1238.58, 1061.34],
    ["TopMetal1", 1238.58, 1211.34],
    ["TopMetal1", 1238.58, 1361.34],
    ["TopMetal1", 1238.58, 1511.34],
    ["TopMetal1", 1314.18, 161.34],
    ["TopMetal1", 1314.18, 311.34],
    ["TopMetal1", 1314.18, 461.34],
    ["TopMetal1", 1314.18, 611.34],
    ["TopMetal1", 1314.18, 761.34],
    ["TopMetal1", 1314.18, 911.34],
    ["TopMetal1", 1314.18, 1061.34],
    ["TopMetal1", 1314.18, 1211.34],
    ["TopMetal1", 1314.18, 1361.34],
    ["TopMetal1", 1314.18, 1511.34],
    ["TopMetal1", 1389.78, 161.34],
    ["TopMetal1", 1389.78, 311.34],
    ["TopMetal1", 1389.78, 461.34],
    ["TopMetal1", 1389.78, 611.34],
    ["TopMetal1", 1389.78, 761.34],
    ["TopMetal1", 1389.78, 911.34],
    ["TopMetal1", 1389.78, 1061.34],
    ["TopMetal1", 1389.78, 1211.34],
    ["TopMetal1", 1389.78, 1361.34],
    ["TopMetal1", 1389.78, 1511.34],
    ["TopMetal1", 1465.38, 161.34],
    ["TopMetal1", 1465.38, 311.34],
    ["TopMetal1", 1465.38, 461.34],
    ["TopMetal1", 1465.38, 611.34],
    ["TopMetal1", 1465.38, 761.34],
    ["TopMetal1", 1465.38, 911.34],
    ["TopMetal1", 1465.38, 1061.34],
    ["TopMetal1", 1465.38, 1211.34],
    ["TopMetal1", 1465.38, 1361.34],
    ["TopMetal1", 1465.38, 1511.34],
    ["TopMetal1", 1540.98, 161.34],
    ["TopMetal1", 1540.98, 311.34],
    ["TopMetal1", 1540.98, 461.34],
    ["TopMetal1", 1540.98, 611.34],
    ["TopMetal1", 1540.98, 761.34],
    ["TopMetal1", 1540.98, 911.34],
    ["TopMetal1", 1540.98, 1061.34],
    ["TopMetal1", 1540.98, 1211.34],
    ["TopMetal1", 1540.98, 1361.34],
    ["TopMetal1", 1540.98, 1511.34],
    ["TopMetal1", 1616.58, 161.34],
    ["TopMetal1", 1616.58, 311.34],
    ["TopMetal1", 1616.58, 461.34],
    ["TopMetal1", 1616.58, 611.34],
    ["TopMetal1", 1616.58, 761.34],
    ["TopMetal1", 1616.58, 911.34],
    ["TopMetal1", 1616.58, 1061.34],
    ["TopMetal1", 1616.58, 1211.34],
    ["TopMetal1", 1616.58, 1361.34],
    ["TopMetal1", 1616.58, 1511.34],
    ["TopMetal1", 1692.18, 161.34],
    ["TopMetal1", 1692.18, 311.34],
    ["TopMetal1", 1692.18, 461.34],
    ["TopMetal1", 1692.18, 611.34],
    ["TopMetal1", 1692.18, 761.34],
    ["TopMetal1", 1692.18, 911.34],
    ["TopMetal1", 1692.18, 1061.34],
    ["TopMetal1", 1692.18, 1211.34],
    ["TopMetal1", 1692.18, 1361.34],
    ["TopMetal1", 1692.18, 1511.34],
    ["TopMetal1", 1767.78, 161.34],
    ["TopMetal1", 1767.78, 311.34],
    ["TopMetal1", 1767.78, 461.34],
    ["TopMetal1", 1767.78, 611.34],
    ["TopMetal1", 1767.78, 761.34],
    ["TopMetal1", 1767.78, 911.34],
    ["TopMetal1", 1767.78, 1061.34],
    ["TopMetal1", 1767.78, 1211.34],
    ["TopMetal1", 1767.78, 1361.34],
    ["TopMetal1", 1767.78, 1511.34],
    ["TopMetal1", 1843.38, 161.34],
    ["TopMetal1", 1843.38, 311.34],
    ["TopMetal1", 1843.38, 461.34],
    ["TopMetal1", 1843.38, 611.34],
    ["TopMetal1", 1843.38, 761.34],
    ["TopMetal1", 1843.38, 911.34],
    ["TopMetal1", 1843.38, 1061.34],
    ["TopMetal1", 1843.38, 1211.34],
    ["TopMetal1", 1843.38, 1361.34],
    ["TopMetal1", 1843.38, 1511.34],
    ["TopMetal1", 1918.98, 161.34],
    ["TopMetal1", 1918.98, 311.34],
    ["TopMetal1", 1918.98, 461.34],
    ["TopMetal1", 1918.98, 611.34],
    ["TopMetal1", 1918.98, 761.34],
    ["TopMetal1", 1918.98, 911.34],
    ["TopMetal1", 1918.98, 1061.34],
    ["TopMetal1", 1918.98, 1211.34],
    ["TopMetal1", 1918.98, 1361.34],
    ["TopMetal1", 1918.98, 1511.34],
    ["TopMetal1", 1994.58, 161.34],
    ["TopMetal1", 1994.58, 311.34],
    ["TopMetal1", 1994.58, 461.34],
    ["TopMetal1", 1994.58, 611.34],
    ["TopMetal1", 1994.58, 761.34],
    ["TopMetal1", 1994.58, 911.34],
    ["TopMetal1", 1994.58, 1061.34],
    ["TopMetal1", 1994.58, 1211.34],
    ["TopMetal1", 1994.58, 1361.34],
    ["TopMetal1", 1994.58, 1511.34],
    ["TopMetal1", 2070.18, 161.34],
    ["TopMetal1", 2070.18, 311.34],
    ["TopMetal1", 2070.18, 461.34],
    ["TopMetal1", 2070.18, 611.34],
    ["TopMetal1", 2070.18, 761.34],
    ["TopMetal1", 2070.18, 911.34],
    ["TopMetal1", 2070.18, 1061.34],
    ["TopMetal1", 2070.18, 1211.34],
    ["TopMetal1", 2070.18, 1361.34],
    ["TopMetal1", 2070.18, 1511.34],
    ["TopMetal1", 2145.78, 161.34],
    ["TopMetal1", 2145.78, 311.34],
    ["TopMetal1", 2145.78, 461.34],
    ["TopMetal1", 2145.78, 611.34],
    ["TopMetal1", 2145.78, 761.34],
    ["TopMetal1", 2145.78, 911.34],
    ["TopMetal1", 2145.78, 1061.34],
    ["TopMetal1", 2145.78, 1211.34],
    ["TopMetal1", 2145.78, 1361.34],
    ["TopMetal1", 2145.78, 1511.34],
    ["TopMetal1", 2221.38, 161.34],
    ["TopMetal1", 2221.38, 311.34],
    ["TopMetal1", 2221.38, 461.34],
    ["TopMetal1", 2221.38, 611.34],
    ["TopMetal1", 2221.38, 761.34],
    ["TopMetal1", 2221.38, 911.34],
    ["TopMetal1", 2221.38, 1061.34],
    ["TopMetal1", 2221.38, 1211.34],
    ["TopMetal1", 2221.38, 1361.34],
    ["TopMetal1", 2221.38, 1511.34],
    ["TopMetal1", 2296.98, 161.34],
    ["TopMetal1", 2296.98, 311.34],
    ["TopMetal1", 2296.98, 461.34],
    ["TopMetal1", 2296.98, 611.34],
    ["TopMetal1", 2296.98, 761.34],
    ["TopMetal1", 2296.98, 911.34],
    ["TopMetal1", 2296.98, 1061.34],
    ["TopMetal1", 2296.98, 1211.34],
    ["TopMetal1", 2296.98, 1361.34],
    ["TopMetal1", 2296.98, 1511.34],
]

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "both AXI4-Lite responses are always OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
         "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers sit at 32-bit aligned addresses and hold at most 16 bits, so the byte address bits, the upper half of the write data and its strobes are not read"
