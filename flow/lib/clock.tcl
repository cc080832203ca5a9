# port budgets against the built tree
# the flow's own copy of the constraints has lost the arrival references, so the committed file is read again
set ::clock_tree_built 1
read_sdc $::env(MEMC_SDC)
estimate_parasitics -placement

# clock buffers beside the trees
# each new buffer and its output net take different names, since a Verilog netlist cannot give both one name
set ::clock_splits 0
proc split_buffer {master_name input_net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "clock_split_$::clock_splits"]
    set net [odb::dbNet_create $block "clock_split_net_$::clock_splits"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::clock_splits
    return $buffer
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock nets within the library's fanout limit of 8, with every register and macro near its driver
# the register port's tree comes from the tree builder, which can leave a small branch with far sinks
# a sink's place: a macro's clock pin lies far from its origin, so a macro is placed by its pin, as the ECO does
proc sink_place {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [[$iterm getInst] getLocation]
}
proc load_places {loads} {
    return [lmap iterm $loads { list {*}[sink_place $iterm] $iterm }]
}
proc group_by_place {places reach} {
    set groups {}
    set free [lsort -integer -index 0 $places]
    while {[llength $free]} {
        lassign [lindex $free 0] seed_x seed_y
        set near {}
        foreach place $free {
            set distance [expr {abs([lindex $place 0] - $seed_x) + abs([lindex $place 1] - $seed_y)}]
            if {$distance <= $reach} { lappend near [list $distance $place] }
        }
        set members [lmap entry [lrange [lsort -integer -index 0 $near] 0 7] { lindex $entry 1 }]
        set free [lmap place $free { expr {$place in $members ? [continue] : $place} }]
        lappend groups $members
    }
    return $groups
}
proc split_clock_net {net far_limit reach} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq ""} { return 0 }

    # with few loads only the far sinks move, so the near ones and the tree's own buffers keep their level
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far_loads {}
    foreach load $loads {
        if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]] || [string match sg13g2_slgcp_* [[[$load getInst] getMaster] getName]]} continue
        lassign [sink_place $load] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} { lappend far_loads $load }
    }
    if {[llength $loads] <= 8} {
        if {![llength $far_loads]} { return 0 }
        set loads $far_loads
    }
    set far [expr {[llength $far_loads] ? $far_limit + 1 : 0}]

    set master sg13g2_buf_8
    while {[llength $loads] > 8 || $far > $far_limit} {
        set far 0
        set inputs {}
        foreach group [group_by_place [load_places $loads] $reach] {
            set sum_x 0
            set sum_y 0
            foreach member $group {
                incr sum_x [lindex $member 0]
                incr sum_y [lindex $member 1]
            }
            set buffer [split_buffer $master $net [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
            foreach member $group {
                [lindex $member 2] disconnect
                [lindex $member 2] connect [[$buffer findITerm X] getNet]
            }
            lappend inputs [$buffer findITerm A]
        }
        set loads $inputs
        set master sg13g2_buf_16
        set reach [expr {$reach * 3}]
    }
    return 1
}
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    incr split [split_clock_net $net [expr {round(150.0 * $dbu)}] [expr {round(100.0 * $dbu)}]]
}
puts "clock: $split clock nets split, $::clock_splits buffers added"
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
        set buffer [odb::dbInst_create $block $master "reg_clk_delay_$::reg_clk_delays"]
        set net [odb::dbNet_create $block "reg_clk_delay_net_$::reg_clk_delays"]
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

# the gates now stand in a bank at the root, far from the logic that enables them
repair_design_helper
detailed_placement
repair_timing_helper
detailed_placement

# supply pins of the tree and its repair
global_connect
