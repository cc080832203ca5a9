source constraints/memc_func.sdc

# test ports left free, so that the scan paths get hold repair
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# scan_en and test_mode change only while both clocks are stopped, so no clock edge times them here.
# make scan-enable measures the arrival of scan_en at every scan and test-enable pin on the routed block
set_false_path -from [get_ports {scan_en test_mode}]
