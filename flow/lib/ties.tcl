# shared tie cells
# the floorplan gives every tied pin a tie cell of its own, mostly the reset pins of flops without a reset,
# so after global placement neighbouring loads are gathered onto one tie cell, up to the library's fanout limit of 8;
# loads are grouped by their pins' places, so that the tie of an SRAM's tied pins stands at those pins, not at the
# macro's corner, and its net is short
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout 8
set tie_reach [expr {round(35.0 * $dbu)}]
set tie_band [expr {round(20.0 * $dbu)}]

foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set loads {}
    set ties {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $cell} continue
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        lappend ties $inst
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst} continue
            # the pin's own place: an SRAM's pins lie up to its width away from its origin
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [$load getLocation] x y }
            set band [expr {$y / $tie_band}]
            lappend loads [list $iterm $band [expr {$band % 2 ? -$x : $x}] $x $y]
        }
    }
    set before [llength $ties]

    # loads in bands, alternately east and west, cut into groups of neighbours
    set groups {}
    set group {}
    foreach load [lsort -integer -index 1 [lsort -integer -index 2 $loads]] {
        lassign $load iterm band key x y
        if {[llength $group]} {
            lassign [lindex $group 0] first_iterm first_x first_y
            if {[llength $group] == $tie_fanout || abs($x - $first_x) + abs($y - $first_y) > $tie_reach} {
                lappend groups $group
                set group {}
            }
        }
        lappend group [list $iterm $x $y]
    }
    if {[llength $group]} { lappend groups $group }

    # one tie cell a group, at the middle of its loads
    set spare $ties
    set kept 0
    foreach group $groups {
        set tie [lindex $spare 0]
        set spare [lrange $spare 1 end]
        set net [[$tie findITerm $port] getNet]
        set sum_x 0
        set sum_y 0
        foreach member $group {
            lassign $member iterm x y
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
            incr sum_x $x
            incr sum_y $y
        }
        $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $tie setPlacementStatus PLACED
        incr kept
    }
    foreach tie $spare {
        set net [[$tie findITerm $port] getNet]
        odb::dbInst_destroy $tie
        if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    }
    puts "ties: [llength $loads] pins on $cell, $before tie cells before, $kept after"
}
