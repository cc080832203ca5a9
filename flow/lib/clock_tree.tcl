# clock wires on Metal4 and Metal5
# global routing keeps clock nets on those layers, so the tree is built and repaired against their resistance
set_wire_rc -clock -layer Metal4

# the core clock's tree, built here by place
# the tree builder balanced gated branches with chains of up to 12 buffers and put 10 to 12 stages ahead of most
# registers, so this tree groups sinks by recursive bisection, at most 8 a buffer, and gives every register the same
# number of stages; the tree builder then builds only the register port's small tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_buffers 0
set ::leaf_span [expr {round(120.0 * $dbu)}]
set ::free_groups {}

proc clock_buffer {master_name input_net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "clock_buffer_$::clock_buffers"]
    set net [odb::dbNet_create $block "clock_buffer_net_$::clock_buffers"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::clock_buffers
    return $buffer
}

# a macro's clock pin lies far from its origin
proc place_of {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y $iterm]
}

proc span {places} {
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# groups of at most size places, halved across the wider side; limit bounds a group's half-perimeter
proc bisect {places size limit} {
    lassign [span $places] width height
    if {[llength $places] <= $size && $width + $height <= $limit} { return [list $places] }
    if {[llength $places] == 1} { return [list $places] }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $places]
    set groups [expr {max(2, ([llength $sorted] + $size - 1) / $size)}]
    set cut [expr {max(1, min([llength $sorted] - 1, round(double([llength $sorted]) * ($groups / 2) / $groups)))}]
    return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $size $limit] [bisect [lrange $sorted $cut end] $size $limit]]
}

proc centre {places} {
    set sum_x 0
    set sum_y 0
    foreach place $places {
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
    }
    return [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

# one level of buffers under net, one for each group of its places; returns the buffers' inputs as places
proc buffer_groups {net places master limit} {
    set inputs {}
    foreach group [bisect $places 8 $limit] {
        set buffer [clock_buffer $master $net {*}[centre $group]]
        foreach place $group {
            [lindex $place 2] disconnect
            [lindex $place 2] connect [[$buffer findITerm X] getNet]
        }
        lappend inputs [place_of [$buffer findITerm A]]
    }
    return $inputs
}

# levels under net until at most 8 loads remain on it; returns the number of levels
proc build_levels {net places} {
    set levels 0
    set master sg13g2_buf_8
    set limit $::leaf_span
    while {[llength $places] > 8 || ($levels == 0 && [tcl::mathop::+ {*}[span $places]] > $::leaf_span)} {
        set places [buffer_groups $net $places $master $limit]
        set master sg13g2_buf_16
        set limit [expr {1 << 40}]
        incr levels
    }
    return $levels
}

# a chain of count buffers between driver and the loads of its net, placed beside it
proc insert_chain {net count x y} {
    for {set i 0} {$i < $count} {incr i} {
        set loads [loads_of $net]
        set buffer [clock_buffer sg13g2_buf_16 $net $x $y]
        foreach load $loads {
            $load disconnect
            $load connect [[$buffer findITerm X] getNet]
        }
    }
}

proc loads_of {net} {
    return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# the registers and macros below a net, through buffers
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend sinks {*}[leaf_sinks [[$inst findITerm X] getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# gated branches: each gate at the centre of its registers, then their levels and a driver beside the gate
proc build_clock {port_name} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port_name] getNet]
    set gates {}
    set others {}
    foreach iterm [loads_of $port_net] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend gates [$iterm getInst]
        } else {
            lappend others [place_of $iterm]
        }
    }

    set stages {}
    set most 0
    foreach gate $gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set places [lmap iterm [loads_of $gated_net] { place_of $iterm }]
        $gate setLocation {*}[centre $places]
        set levels [build_levels $gated_net $places]
        if {$levels} {
            insert_chain $gated_net 1 {*}[$gate getLocation]
            incr levels
        }
        lappend stages $levels
        set most [expr {max($most, $levels)}]
    }

    # every register the same number of stages below the branch points: gates' chains, and for free-running
    # registers and macros a leaf buffer with a chain in place of the gate
    foreach gate $gates levels $stages {
        insert_chain [[$gate findITerm GCLK] getNet] [expr {$most - $levels}] {*}[$gate getLocation]
    }
    foreach group [bisect $others 8 $::leaf_span] {
        set leaf [clock_buffer sg13g2_buf_8 $port_net {*}[centre $group]]
        foreach place $group {
            [lindex $place 2] disconnect
            [lindex $place 2] connect [[$leaf findITerm X] getNet]
        }
        insert_chain [[$leaf findITerm X] getNet] $most {*}[centre $group]
        lappend ::free_groups [list $port_name [$leaf findITerm A] [lmap place $group { lindex $place 2 }]]
    }
    set ::gated_sinks($port_name) {}
    foreach gate $gates {
        lappend ::gated_sinks($port_name) {*}[leaf_sinks [[$gate findITerm GCLK] getNet]]
    }
    puts [format "clock tree: %s has %d gates and %d free-running sinks, %d stages below each gate" \
        $port_name [llength $gates] [llength $others] $most]
    return $port_net
}

# the core clock: branch points grouped to a centre buffer, driven from a root buffer at the port
set clk_net [build_clock clk]
set places [lmap iterm [loads_of $clk_net] { place_of $iterm }]
set levels 0
while {[llength $places] > 8} {
    set places [buffer_groups $clk_net $places sg13g2_buf_16 [expr {1 << 40}]]
    incr levels
}
set centre_buffer [clock_buffer sg13g2_buf_16 $clk_net {*}[centre $places]]
foreach place $places {
    [lindex $place 2] disconnect
    [lindex $place 2] connect [[$centre_buffer findITerm X] getNet]
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
insert_chain $clk_net 1 [$port_box xMin] [expr {[$port_box yMax] + round(10.0 * $dbu)}]
puts "clock tree: clk has $levels levels above the branch points, $::clock_buffers buffers in all"

# the register port's branches; the tree builder adds its small tree above them
build_clock reg_clk
puts "clock tree: $::clock_buffers buffers in all"
detailed_placement

# free-running groups and macros delayed to the mean arrival of the gated registers of their clock at the slow corner
# a gate is slower than a buffer, so without this the free-running registers, among them the port registers, come early
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    dict set ::arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
}
proc mean_arrival {sinks} {
    set known [lmap sink $sinks { expr {[dict exists $::arrivals $sink] ? [dict get $::arrivals $sink] : [continue]} }]
    return [expr {[tcl::mathop::+ {*}$known] / max(1, [llength $known])}]
}
set target(clk) [mean_arrival $::gated_sinks(clk)]
set target(reg_clk) [mean_arrival $::gated_sinks(reg_clk)]
set delays 0
foreach group $::free_groups {
    lassign $group port_name head sinks
    set count [expr {int(round(($target($port_name) - [mean_arrival $sinks]) / 0.14))}]
    for {set i 0} {$i < $count} {incr i} {
        set net [$head getNet]
        set buffer [clock_buffer sg13g2_buf_16 $net {*}[[$head getInst] getLocation]]
        $head disconnect
        $head connect [[$buffer findITerm X] getNet]
        incr delays
    }
}
unset_propagated_clock [all_clocks]
puts [format "clock tree: %d buffers ahead of free-running groups and macros, gated means %.3f ns (clk) and %.3f ns (reg_clk)" \
    $delays $target(clk) $target(reg_clk)]
detailed_placement
