# slack, slew and capacitance at one corner on extracted wires, one corner a session
set corner $::env(ECO_CORNER)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_suffix.lib
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc constraints/memc_$::env(ECO_MODE).sdc
read_spef $::env(ECO_SPEF)

# a net missing from the extraction would be timed as a bare pin
report_parasitic_annotation
puts [format "timing: %s %s %s setup worst %.3f ns, total %.3f ns; hold worst %.3f ns, total %.3f ns" \
    $::env(ECO_LABEL) $::env(ECO_MODE) $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts [format "timing: %s %s %s slew violations %d, capacitance violations %d" \
    $::env(ECO_LABEL) $::env(ECO_MODE) $corner \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
