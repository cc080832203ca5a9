# clock wires on Metal4 and Metal5
# global routing keeps clock nets on those layers, so the tree is built and repaired against their resistance
set_wire_rc -clock -layer Metal4

# the core clock's tree, built here by place
# A short trunk takes the port to a bank of clock gates at the centroid of the registers. Each gate drives its own
# branch through a strong buffer beside it, so that in an idle state only the trunk, the bank and the small branch of
# free-running registers toggle. Branches group their sinks by recursive bisection, at most 8 a buffer, and are
# equalized by small buffers between each gate and its strong buffer. The tree builder then builds only the register
# port's small tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_buffers 0
set ::leaf_span [expr {round(120.0 * $dbu)}]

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
proc insert_chain {net count x y {master sg13g2_buf_16}} {
    set buffer ""
    for {set i 0} {$i < $count} {incr i} {
        set loads [loads_of $net]
        set buffer [clock_buffer $master $net $x $y]
        foreach load $loads {
            $load disconnect
            $load connect [[$buffer findITerm X] getNet]
        }
    }
    return $buffer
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

# a bank of gates at the centroid of every sink of the clock, each gate with a strong buffer beside it, and the
# free-running registers in groups under leaf buffers without any chain
proc build_clock {port_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port_net [[$block findBTerm $port_name] getNet]
    set gates {}
    set others {}
    set input_gates {}
    foreach iterm [loads_of $port_net] {
        if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
            lappend others [place_of $iterm]
        } elseif {[string match {u_pix_in.g_entry*} [[$iterm getInst] getName]]} {
            lappend input_gates [$iterm getInst]
        } else {
            lappend gates [$iterm getInst]
        }
    }

    # the input FIFO's entry gates stand beside their storage and take the clock from the free-running branch
    # their enables come from s_axis_tvalid with most of the period spent outside the block, and a gate clocked
    # from the bank would see its edge about 1.1 ns ahead of the registers that the input budget counts from
    foreach gate $input_gates {
        set gated_net [[$gate findITerm GCLK] getNet]
        set places [lmap iterm [loads_of $gated_net] { place_of $iterm }]
        build_levels $gated_net $places
        lassign [centre $places] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        insert_chain $gated_net 1 [expr {$x + round(4.0 * $dbu)}] $y
        lappend others [place_of [$gate findITerm CLK]]
    }
    set sinks $others
    foreach gate $gates {
        lappend sinks {*}[lmap iterm [loads_of [[$gate findITerm GCLK] getNet]] { place_of $iterm }]
    }
    lassign [centre $sinks] bank_x bank_y

    # gates in rows of ten around the bank, 12 um apart and two rows up
    set columns 10
    set rows [expr {([llength $gates] + $columns) / $columns}]
    set pitch_x [expr {round(12.0 * $dbu)}]
    set pitch_y [expr {round(7.56 * $dbu)}]
    set origin_x [expr {$bank_x - $columns * $pitch_x / 2}]
    set origin_y [expr {$bank_y - $rows * $pitch_y / 2}]
    set index 0
    set ::branches($port_name) {}
    foreach gate $gates {
        set x [expr {$origin_x + ($index % $columns) * $pitch_x}]
        set y [expr {$origin_y + ($index / $columns) * $pitch_y}]
        incr index
        set gated_net [[$gate findITerm GCLK] getNet]
        set places [lmap iterm [loads_of $gated_net] { place_of $iterm }]
        build_levels $gated_net $places
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        insert_chain $gated_net 1 [expr {$x + round(4.0 * $dbu)}] $y
        lappend ::branches($port_name) [list $gate [leaf_sinks $gated_net]]
    }

    # free-running registers under one strong buffer in the bank
    set free_sinks [lmap place $others { lindex $place 2 }]
    if {[llength $others]} {
        set free [clock_buffer sg13g2_buf_16 $port_net [expr {$origin_x - $pitch_x}] $origin_y]
        set free_net [[$free findITerm X] getNet]
        foreach place $others {
            [lindex $place 2] disconnect
            [lindex $place 2] connect $free_net
        }
        build_levels $free_net $others
    }
    set ::free_sinks($port_name) $free_sinks

    # the bank's own distribution, groups of 8 gate inputs and the free branch
    set inputs [lmap iterm [loads_of $port_net] { place_of $iterm }]
    set levels 0
    while {[llength $inputs] > 8} {
        set inputs [buffer_groups $port_net $inputs sg13g2_buf_16 [expr {1 << 40}]]
        incr levels
    }
    puts [format "clock tree: %s has %d gates in a bank at (%.1f, %.1f) um, %d levels in the bank, %d free-running sinks" \
        $port_name [llength $gates] [expr {double($bank_x) / $dbu}] [expr {double($bank_y) / $dbu}] $levels [llength $others]]
    return [list $bank_x $bank_y]
}

# the core clock: a trunk of strong buffers from the port to the bank, one a millimetre
lassign [build_clock clk] bank_x bank_y
set clk_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [$port_box xMin]
set port_y [expr {[$port_box yMax] + round(10.0 * $dbu)}]
set trunk [expr {abs($bank_x - $port_x) + abs($bank_y - $port_y)}]
set repeaters [expr {max(1, int(ceil(double($trunk) / round(1000.0 * $dbu))))}]
for {set i 0} {$i < $repeaters} {incr i} {
    set share [expr {double($i + 1) / $repeaters}]
    insert_chain $clk_net 1 [expr {round($bank_x + ($port_x - $bank_x) * $share)}] [expr {round($bank_y + ($port_y - $bank_y) * $share)}]
}
puts [format "clock tree: clk trunk %.0f um with %d buffers" [expr {double($trunk) / $dbu}] $repeaters]

# the register port's branches; the tree builder adds its small tree above them
build_clock reg_clk
puts "clock tree: $::clock_buffers buffers in all"
detailed_placement

# gated branches equalized at the slow corner with placement parasitics
# small buffers go between each early gate and its strong buffer, since that part of the branch stops with the gate
set_propagated_clock [all_clocks]
proc branch_means {port_name} {
    set arrivals [dict create]
    foreach pin [all_registers -clock $port_name -clock_pins] {
        dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
    }
    set means {}
    foreach branch $::branches($port_name) {
        set known [lmap sink [lindex $branch 1] { expr {[dict exists $arrivals $sink] ? [dict get $arrivals $sink] : [continue]} }]
        lappend means [expr {[llength $known] ? [tcl::mathop::+ {*}$known] / [llength $known] : 0.0}]
    }
    return $means
}
proc delay_branch {gate count} {
    set net [[$gate findITerm GCLK] getNet]
    lassign [$gate getLocation] x y
    insert_chain $net $count [expr {$x - round(4.0 * [[ord::get_db_block] getDbUnitsPerMicron])}] $y sg13g2_buf_4
}
set delays 0
foreach port_name {clk reg_clk} {
    set step 0.12
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set means [branch_means $port_name]
        set target [tcl::mathfunc::max {*}$means]
        set added 0
        foreach branch $::branches($port_name) mean $means {
            set count [expr {int(floor(($target - $mean) / $step + 0.3))}]
            if {$count <= 0} continue
            delay_branch [lindex $branch 0] $count
            incr added $count
        }
        incr delays $added
        puts [format "clock tree: %s branches within %.3f to %.3f ns, %d buffers added" $port_name \
            [tcl::mathfunc::min {*}$means] $target $added]
        if {!$added} break
        detailed_placement
    }
}
estimate_parasitics -placement
foreach port_name {clk reg_clk} {
    set means [branch_means $port_name]
    set free {}
    foreach pin [all_registers -clock $port_name -clock_pins] {
        if {[sta::sta_to_db_pin $pin] in $::free_sinks($port_name)} { lappend free [get_property $pin arrival_max_rise] }
    }
    puts [format "clock tree: %s gated branches %.3f to %.3f ns, free-running sinks %.3f to %.3f ns at slow" $port_name \
        [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
        [expr {[llength $free] ? [tcl::mathfunc::min {*}$free] : 0}] [expr {[llength $free] ? [tcl::mathfunc::max {*}$free] : 0}]]
}
unset_propagated_clock [all_clocks]
puts "clock tree: $delays buffers equalize the gated branches"
detailed_placement
