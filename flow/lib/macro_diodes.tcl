# antenna diodes at the SRAMs' edges
# check_antennas judges an SRAM pin by the macro's LEF, but in the GDS a net that crosses the macro's edge also
# carries the macro's own wire over its gates, and the macro's drivers join their nets only through its upper metal
# so every connected SRAM input gets an sg13g2_antennanp of its own beside its pin, and every gate that an SRAM output
# drives gets one beside it; repair and the ECO move loads between nets, so each stage that may do so adds the missing ones
# and the last check fails the stage when a pin is left without its diode

set ::macro_diode_master sg13g2_antennanp
# the rows stop at the macros' 20 um halo, and the address and control pins crowd about 30 SRAM inputs into a short stretch
# of the edge, so a diode there may stand one halo, four rows and some sites from its pin;
# legalisation moves a gate up to about as far from its diode where the diodes crowd the rows along an SRAM
set ::macro_diode_reach_macro 40.0
set ::macro_diode_reach_gate 30.0

proc macro_diode_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# pins that need a diode beside them: {iterm kind} with kind macro or gate
proc macro_diode_targets {} {
    set targets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set type [$net getSigType]
            if {$type eq "POWER" || $type eq "GROUND"} continue
            if {[$iterm isInputSignal]} {
                lappend targets [list $iterm macro]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$master isBlock] || [$master getName] eq $::macro_diode_master} continue
                    if {[$load isInputSignal]} {
                        lappend targets [list $load gate]
                    }
                }
            }
        }
    }
    return $targets
}

# each pin's own diode: on every net, the pins and the diodes are paired nearest first, one diode to a pin, so that
# pins that share a net (the eight address pins on one tie cell, say) do not count one diode between them;
# returns a dict from each target pin to the distance of its diode in um, -1 for a pin left without one
proc macro_diode_assign {targets} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set by_net [dict create]
    foreach target $targets {
        set iterm [lindex $target 0]
        dict lappend by_net [$iterm getNet] $iterm
    }
    set assigned [dict create]
    dict for {net pins} $by_net {
        set diodes {}
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq $::macro_diode_master} { lappend diodes $other }
        }
        set pairs {}
        foreach iterm $pins {
            dict set assigned $iterm -1
            lassign [macro_diode_centre [$iterm getBBox]] x y
            foreach diode $diodes {
                lassign [macro_diode_centre [$diode getBBox]] dx dy
                lappend pairs [list [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}] $iterm $diode]
            }
        }
        set used [dict create]
        foreach pair [lsort -real -index 0 $pairs] {
            lassign $pair distance iterm diode
            if {[dict get $assigned $iterm] >= 0 || [dict exists $used $diode]} continue
            dict set assigned $iterm $distance
            dict set used $diode 1
        }
    }
    return $assigned
}

proc macro_diode_reach {kind} {
    return [expr {$kind eq "macro" ? $::macro_diode_reach_macro : $::macro_diode_reach_gate}]
}

# the four rows nearest to a point beyond the macro's edge, among rows that span its x
proc macro_diode_rows {x y} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
    }
    set nearest {}
    foreach entry [lrange [lsort -integer -index 0 $rows] 0 3] { lappend nearest [lindex $entry 1] }
    return $nearest
}

# sites that fixed cells hold in a row, as {xMin xMax} spans
proc macro_diode_taken {row} {
    set row_box [$row getBBox]
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
        if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
        lappend taken [list [$box xMin] [$box xMax]]
    }
    return $taken
}

# the free slot of a row nearest to x, on the site grid, or {} when the row has none
proc macro_diode_slot {row taken x width} {
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set best {}
    foreach direction {-1 1} {
        set left [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
        if {$direction > 0} { incr left $site }
        while {$left >= $origin && $left + $width <= [$row_box xMax]} {
            set clash ""
            foreach span $taken {
                if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} { set clash $span; break }
            }
            if {$clash eq ""} {
                set gap [expr {abs($left + $width / 2 - $x)}]
                if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $left] }
                break
            }
            if {$direction < 0} {
                set left [expr {$origin + (([lindex $clash 0] - $width - $origin) / $site) * $site}]
            } else {
                set left [expr {$origin + (([lindex $clash 1] - $origin + $site - 1) / $site) * $site}]
            }
        }
    }
    return [lindex $best 1]
}

# adds a diode for each pin without one of its own within reach; returns the number added
# each diode goes to the free slot nearest to its pin, on one of the four rows nearest to the pin (for a macro pin,
# beyond the macro's edge); a macro pin's diode is fixed there, so that the caller's detailed_placement moves logic
# out of its way, and a gate's diode is legalised with the gate
proc add_macro_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::macro_diode_master]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set width [$master getWidth]
    set taken [dict create]
    set index 0
    set added 0
    set targets [macro_diode_targets]
    set assigned [macro_diode_assign $targets]
    foreach target $targets {
        lassign $target iterm kind
        set distance [dict get $assigned $iterm]
        if {$distance >= 0 && $distance <= [macro_diode_reach $kind]} continue
        lassign [macro_diode_centre [$iterm getBBox]] x y
        set box [[$iterm getInst] getBBox]
        set edges [list \
            [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $row_height}]] \
            [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $row_height}]] \
            [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $width}] $y] \
            [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $width}] $y]]
        set best ""
        foreach {gap place} $edges {
            if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $place] }
        }
        lassign [lindex $best 1] out_x out_y
        if {$kind eq "gate"} {
            set out_x $x
            set out_y $y
        }
        set chosen {}
        foreach row [macro_diode_rows $out_x $out_y] {
            if {![dict exists $taken $row]} { dict set taken $row [macro_diode_taken $row] }
            set left [macro_diode_slot $row [dict get $taken $row] $x $width]
            if {$left eq ""} continue
            set row_box [$row getBBox]
            set cost [expr {abs($left + $width / 2 - $x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}]
            if {![llength $chosen] || $cost < [lindex $chosen 0]} { set chosen [list $cost $row $left] }
        }
        if {![llength $chosen]} {
            error "macro diodes: no free site near [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lassign $chosen cost row left
        while {[$block findInst "macro_diode_$index"] ne "NULL"} { incr index }
        set diode [odb::dbInst_create $block $master "macro_diode_$index"]
        [$diode findITerm A] connect [$iterm getNet]
        $diode setOrient [$row getOrient]
        $diode setLocation $left [[$row getBBox] yMin]
        # a gate's diode may move with the legalised logic around it
        $diode setPlacementStatus [expr {$kind eq "macro" ? "FIRM" : "PLACED"}]
        if {$kind eq "macro"} {
            dict lappend taken $row [list $left [expr {$left + $width}]]
        }
        incr added
    }

    return $added
}

# diodes added and legalised in rounds until every pin has one within reach, at most three; returns the number added
proc place_macro_diodes {} {
    set total 0
    for {set round 0} {$round < 3} {incr round} {
        set added [add_macro_diodes]
        if {!$added} break
        incr total $added
        detailed_placement
    }
    return $total
}

# every pin has a diode of its own within reach, or the stage fails; prints the counts and the farthest diodes
proc check_macro_diodes {stage} {
    set counts [dict create macro 0 gate 0]
    set farthest [dict create macro 0.0 gate 0.0]
    set missing {}
    set targets [macro_diode_targets]
    set assigned [macro_diode_assign $targets]
    foreach target $targets {
        lassign $target iterm kind
        dict incr counts $kind
        set distance [dict get $assigned $iterm]
        if {$distance < 0 || $distance > [macro_diode_reach $kind]} {
            lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([expr {$distance < 0 ? "none" : [format %.1f $distance]}])"
            continue
        }
        if {$distance > [dict get $farthest $kind]} { dict set farthest $kind $distance }
    }
    puts [format "macro diodes (%s): %d SRAM inputs, farthest diode %.1f um (at most %.1f); %d gates on SRAM outputs, farthest %.1f um (at most %.1f)" \
        $stage [dict get $counts macro] [dict get $farthest macro] $::macro_diode_reach_macro \
        [dict get $counts gate] [dict get $farthest gate] $::macro_diode_reach_gate]
    if {[llength $missing]} {
        puts "macro diodes ($stage): [llength $missing] pins without a diode within reach: [lrange $missing 0 19]"
        error "macro diodes: [llength $missing] pins without a diode within reach"
    }
}
