include = "signoff/memc.limits.toml"
design = "design.json"
patience = 3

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
