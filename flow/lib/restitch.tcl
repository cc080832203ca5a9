# scan chains walked again on the clock arrivals, after the tree and again on the global route
# a hop whose capture clock arrives later than its launch needs a hold buffer, so each chain keeps its flops and its
# first and last flop, and the next flop is the nearest of the next few along the old walk, a hop to another clock
# branch and a hop to a later clock counting as longer; the hold buffers of the old walk go, and repair adds those
# that the new one needs
set parasitics [expr {[info exists ::restitch_parasitics] ? $::restitch_parasitics : "-placement"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scan_window $::env(SCAN_BRANCH_WINDOW)
set ::scan_branch_penalty [expr {round($::env(SCAN_BRANCH_PENALTY) * $dbu)}]
set ::scan_late_penalty [expr {round($::env(SCAN_LATE_PENALTY) * $dbu)}]
set ::scan_tolerance $::env(SCAN_LATE_TOLERANCE)

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# the gate or port above a clock pin, through the tree's buffers
proc branch_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [driver_of $net]] ne "" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
    }
    return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
}

# the next flop of a chain, through the repair and hold buffers on its scan input; the hold buffers are collected
# for removal
proc next_in_chain {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
            set next [next_in_chain [[$inst findITerm X] getNet]]
            if {$next ne ""} {
                if {[string match hold* [$inst getName]]} { lappend ::scan_hold_buffers $inst }
                return $next
            }
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            return $inst
        }
    }
    return ""
}

# the nearest of the next few flops along a walk, a hop to another branch and a hop to a later clock counting as longer
proc walk_again {walk branch} {
    set ordered [list [lindex $walk 0]]
    set waiting [lrange $walk 1 end-1]
    while {[llength $waiting]} {
        set current [lindex $ordered end]
        lassign [$current getLocation] x y
        set best 0
        set best_cost ""
        set index 0
        foreach inst [lrange $waiting 0 [expr {$::scan_window - 1}]] {
            lassign [$inst getLocation] next_x next_y
            set cost [expr {abs($next_x - $x) + abs($next_y - $y)}]
            if {[dict get $branch $inst] ne [dict get $branch $current]} { incr cost $::scan_branch_penalty }
            if {[dict get $::scan_arrival $inst] > [dict get $::scan_arrival $current] + $::scan_tolerance} {
                incr cost $::scan_late_penalty
            }
            if {$best_cost eq "" || $cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
            incr index
        }
        lappend ordered [lindex $waiting $best]
        set waiting [lreplace $waiting $best $best]
    }
    lappend ordered [lindex $walk end]
    return $ordered
}

set_propagated_clock [all_clocks]
estimate_parasitics $parasitics
set ::scan_arrival [dict create]
foreach pin [all_registers -clock_pins] {
    dict set ::scan_arrival [[sta::sta_to_db_pin $pin] getInst] [get_property $pin arrival_max_rise]
}
set moved 0
set walked 0
set chains 0
set ::scan_hold_buffers {}
if {$parasitics eq "-global_routing"} { global_route -start_incremental }
foreach input [lsort [lmap bterm [$block getBTerms] { expr {[string match scan_in* [$bterm getName]] ? $bterm : [continue]} }]] {
    set head [[lindex [lmap iterm [[$input getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getInst]
    set start_net [[$head findITerm X] getNet]
    set walk {}
    set inst [next_in_chain $start_net]
    while {$inst ne ""} {
        lappend walk $inst
        set inst [next_in_chain [[$inst findITerm Q] getNet]]
    }
    if {[llength $walk] < 3} continue
    incr walked [llength $walk]
    set branch [dict create]
    foreach inst $walk { dict set branch $inst [branch_of $inst] }

    set ordered $walk
    # a second walk finds hops that the first one left behind
    for {set pass 0} {$pass < 2} {incr pass} { set ordered [walk_again $ordered $branch] }

    # the scan inputs follow the new walk; every flop keeps its own output net
    set previous $start_net
    foreach inst $ordered old $walk {
        if {$inst ne $old} { incr moved }
        set pin [$inst findITerm SCD]
        $pin disconnect
        $pin connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    incr chains
}
foreach buffer $::scan_hold_buffers {
    set output [[$buffer findITerm X] getNet]
    if {[llength [$output getITerms]] <= 1} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm X] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}
if {$parasitics eq "-global_routing"} { global_route -end_incremental }
unset_propagated_clock [all_clocks]
estimate_parasitics $parasitics
puts "restitch: $chains chains of $walked flops walked again, $moved flops moved, [llength $::scan_hold_buffers] hold buffers of scan hops removed"
