# port budgets against the built tree
# the flow's own copy of the constraints has lost the arrival references, so the committed file is read again
set ::clock_tree_built 1
read_sdc $::env(MEMC_SDC)
estimate_parasitics -placement

# reg_clk tree delayed to the clk tree's mean insertion
# both clocks are timed as synchronous and the register tree is small, so buffers ahead of its root make up the difference
proc tree_gap {} {
    return [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival reg_clk slow]}]
}
proc delay_reg_clk {count} {
    set block [ord::get_db_block]
    set port [$block findBTerm reg_clk]
    set port_net [$port getNet]
    set box [[lindex [$port getBPins] 0] getBBox]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    for {set i 0} {$i < $count} {incr i} {
        set name "reg_clk_delay_$::reg_clk_delays"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        foreach load [$port_net getITerms] {
            $load disconnect
            $load connect $net
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $net
        $buffer setLocation [expr {[$box xMax] + round(20.0 * [$block getDbUnitsPerMicron])}] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr ::reg_clk_delays
    }
}
set ::reg_clk_delays 0
set gap [tree_gap]
puts [format "clock: reg_clk tree %.3f ns ahead of clk at slow" $gap]
set step 0.0
while {$gap > 0.05 && $::reg_clk_delays < 60} {
    set count [expr {$step > 0.0 ? max(1, int(round($gap / $step))) : 1}]
    delay_reg_clk $count
    estimate_parasitics -placement
    set previous $gap
    set gap [tree_gap]
    set step [expr {($previous - $gap) / $count}]
    if {$step <= 0.0} break
}
puts [format "clock: %d buffers ahead of the reg_clk tree, now %.3f ns from clk at slow" $::reg_clk_delays $gap]
detailed_placement

repair_timing_helper
detailed_placement

# supply pins of the tree and its repair
global_connect
