# the stage's own copy of the constraints has lost the arrival references, so the committed file is read again
set ::clock_tree_built 1
read_sdc $::env(MEMC_SDC)

# the reset and scan enable trees open to antenna repair, whose diodes and jumpers need their nets
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [string match fanout_tree_net_* [$net getName]]} { $net setDoNotTouch 0 }
}

# scan chains walked again on a first global route
# the routed clock wires move arrivals by more than a scan hop can take, so the hold repair of this stage would
# otherwise buffer hops that the walk after the tree had judged safe; the stage then routes again from the start, on
# placement parasitics, since a route estimate left behind stops its repair with EST-0104
pin_access
global_route
set ::restitch_parasitics -global_routing
source $::env(PROJECT_ROOT)/flow/lib/restitch.tcl
estimate_parasitics -placement
