# port budgets against the built tree
# the flow's own copy of the constraints has lost the arrival references, so the committed file is read again
set ::clock_tree_built 1
read_sdc $::env(MEMC_SDC)
repair_timing_helper
detailed_placement
