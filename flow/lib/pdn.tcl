# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails and TopMetal1 straps, which are the block's supply pins
# the rails run parallel to Metal5, so they drop straight to TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 18.9 -spacing 30.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memories: Metal5 straps across their upright Metal4 supply pins
# each strap sits over a rail of its own net, so no via stack of the other net is blocked
define_pdn_grid -macro -name memories -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} \
    -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 30.24 -offset 10.24 -spacing 9.14
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
