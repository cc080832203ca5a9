include = "signoff/memc.limits.toml"
design = "design.json"
patience = 3

# the register port's clock comes from the core clock's source at half its rate, and paths between the two are timed as synchronous
related_clocks = [["clk", "reg_clk"]]

[files]
synth = "build/flow/results/ihp-sg13g2/memc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/memc/final/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/memc/final/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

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

# full load from the sustained 3D run, over its steady-state block rows
[power]
workload = "test=workload_3d"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "both AXI4-Lite responses are always OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
         "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers sit at 32-bit aligned addresses and hold at most 16 bits, so the byte address bits, the upper half of the write data and its strobes are not read"
