# the stage's own copy of the constraints has lost the arrival references, so the committed file is read again
set ::clock_tree_built 1
read_sdc $::env(MEMC_SDC)

# the reset and scan enable trees open to antenna repair, whose diodes and jumpers need their nets
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [string match fanout_tree_net_* [$net getName]]} { $net setDoNotTouch 0 }
}
