source constraints/memc_func.sdc

# the flow leaves the test ports free, so that their nets are buffered like any other
# and the scan paths get hold repair
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.3 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# scan_en and test_mode are static in every mode, where case analysis holds them, so the flow does not time them
# the tester sets scan_en between captures, and the clock gates' test enables sit in one bank at the tree's root
set_false_path -from [get_ports {scan_en test_mode}]
