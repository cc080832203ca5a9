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

# groups of at most 8 places gathered round a seed within reach, seeds taken from the west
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
