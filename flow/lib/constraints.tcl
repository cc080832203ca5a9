# the stage's own copy of the constraints has lost the arrival references, so the committed file is read again
set ::clock_tree_built 1
read_sdc $::env(MEMC_SDC)
