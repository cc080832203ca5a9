# placed database against the functional constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(PROJECT_ROOT)/constraints/memc_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# slack by corner
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s: setup worst %.3f ns, total %.3f ns; hold worst %.3f ns" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# worst paths at the slow corner
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
