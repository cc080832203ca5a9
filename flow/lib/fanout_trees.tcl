source $::env(PROJECT_ROOT)/flow/lib/places.tcl

# balanced buffer trees for nets of large fanout
# timing repair buffers such a net as a chain, which put the core reset through twelve buffers in series and the
# search's broadcast control through seven, so each gets a tree here before repair, grouped as the clock is
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::tree_buffers 0

proc tree_buffer {master input_net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "fanout_tree_$::tree_buffers"]
    set net [odb::dbNet_create $block "fanout_tree_net_$::tree_buffers"]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::tree_buffers
    return $buffer
}

# leaves of at most 8 loads gathered within reach, then levels of at most 8 until 8 or fewer remain on the driver
# the buffers are small, since repair upsizes those that timing needs and every one toggles with its net
proc build_tree {net reach} {
    set places [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [place_of $iterm] : [continue]} }]
    set master sg13g2_buf_1
    set levels 0
    set new_nets {}
    while {[llength $places] > 8} {
        set inputs {}
        set groups [expr {$levels == 0 ? [group_by_place $places $reach] : [bisect $places 8 [expr {1 << 40}]]}]
        foreach group $groups {
            set buffer [tree_buffer $master $net {*}[centre $group]]
            set output [[$buffer findITerm X] getNet]
            foreach place $group {
                [lindex $place 2] disconnect
                [lindex $place 2] connect $output
            }
            lappend new_nets $output
            lappend inputs [place_of [$buffer findITerm A]]
        }
        set places $inputs
        set master [expr {[tcl::mathop::+ {*}[span $places]] > 1000 * [[ord::get_db_block] getDbUnitsPerMicron] ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
        incr levels
    }
    return [list $levels $new_nets]
}

# the loads of a net through its buffers, and those buffers; a port's own buffer is kept as the driver
proc is_repair_buffer {inst} {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
    return [expr {![llength [[[$inst findITerm A] getNet] getBTerms]]}]
}
proc loads_through {net} {
    set loads {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repair_buffer $inst]} {
            lappend buffers $inst
            lassign [loads_through [[$inst findITerm X] getNet]] more_loads more_buffers
            lappend loads {*}$more_loads
            lappend buffers {*}$more_buffers
        } else {
            lappend loads $iterm
        }
    }
    return [list $loads $buffers]
}

# roots: nets driven by a cell other than a repair buffer, or by a port's buffer; clock nets are left to the clock tree
proc tree_root {net} {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GCLK A_CLK}} { return 0 }
        if {[$iterm isOutputSignal] && [is_repair_buffer [$iterm getInst]]} { return 0 }
    }
    return 1
}

set roots [lmap net [$block getNets] { expr {[tree_root $net] ? $net : [continue]} }]
set trees 0
set removed 0
set deepest 0
foreach net $roots {
    lassign [loads_through $net] loads buffers
    if {[llength $loads] <= $::env(FANOUT_TREE_LOADS)} continue

    # the buffers that placement's repair strung on the net go, and its loads return to the root
    foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm X] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
    }
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    lassign [build_tree $net [expr {round($::env(FANOUT_TREE_REACH) * $dbu)}]] levels new_nets
    set deepest [expr {max($deepest, $levels)}]
    incr trees

    # reset and scan enable carry no timing that repair could improve, so their trees keep their nets; their buffers
    # may still be resized
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    set port_buffer [expr {[string match sg13g2_buf_* [[$driver getMaster] getName]] && [llength [[[$driver findITerm A] getNet] getBTerms]]}]
    if {[string match u_reset_* [$driver getName]] || $port_buffer} {
        foreach new_net $new_nets { $new_net setDoNotTouch 1 }
    }
}
puts "fanout trees: $trees nets over $::env(FANOUT_TREE_LOADS) loads, $removed repair buffers removed, $::tree_buffers buffers in trees of at most $deepest levels"
