set results build/flow/results/ihp-sg13g2/memc/base
foreach {name default} [list CONFIG flow/memc/config.mk SCANNED_ODB $results/2_1_floorplan.odb PLACED_ODB $results/3_place.odb] {
    set $name [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set failures 0

proc verdict {ok item detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}

foreach file [list $CONFIG $SCANNED_ODB $PLACED_ODB] {
    if {![file readable $file]} {
        puts "FAIL missing $file"
        exit 1
    }
}

# flow settings
set settings [dict create]
set channel [open $CONFIG]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} { dict set settings $key $value }
}
close $channel
proc setting {key} {
    return [expr {[dict exists $::settings $key] ? [dict get $::settings $key] : "unset"}]
}
verdict [expr {[setting MAX_ROUTING_LAYER] eq "Metal5"}] settings "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER]"
verdict [expr {[setting DIE_AREA] eq "0 0 2316.96 1666.98" && [setting CORE_AREA] eq "10.08 11.34 2306.88 1655.64"}] settings \
    "DIE_AREA [setting DIE_AREA], CORE_AREA [setting CORE_AREA]"
verdict [expr {[lindex [setting MACRO_PLACE_HALO] 0] >= 20 && [lindex [setting MACRO_PLACE_HALO] 1] >= 20}] settings "MACRO_PLACE_HALO [setting MACRO_PLACE_HALO]"

# cells and macros after scan replacement, before placement adds taps and buffers
# synthesis gives every tied pin a tie cell of its own, which placement gathers onto shared ones, so ties are counted apart
set scanned_db [odb::dbDatabase_create]
odb::read_db $scanned_db $SCANNED_ODB
set scanned_block [[$scanned_db getChip] getBlock]
set dbu [$scanned_block getDbUnitsPerMicron]
set scanned_area 0.0
set scanned_buffers 0
set scanned_ties 0.0
foreach inst [$scanned_block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match sg13g2_buf_* [$master getName]]} { incr scanned_buffers }
    if {[string match sg13g2_tie* [$master getName]]} {
        set scanned_ties [expr {$scanned_ties + $area}]
        continue
    }
    set scanned_area [expr {$scanned_area + $area}]
}

# placed design
read_db $PLACED_ODB
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]

set macros {}
set placed_area 0.0
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} { lappend macros $inst }
    if {[$master isFiller] || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match sg13g2_sdf* $name]} { incr scan_flops }
    if {[string match sg13g2_df* $name]} { lappend plain_flops [$inst getName] }
}

# utilization and outline
set floorplan_utilization [expr {100.0 * $scanned_area / $core_area}]
verdict [expr {abs($floorplan_utilization - 54.0) <= 0.5}] utilization [format "after scan replacement %.2f%% (%.0f um2 of cells and macros, %.0f um2 of ties apart, %d buffers, core %.2f x %.2f um)" $floorplan_utilization $scanned_area $scanned_ties $scanned_buffers $core_width $core_height]
puts [format "     %-22s placed %.2f%% (%.0f um2)" "" [expr {100.0 * $placed_area / $core_area}] $placed_area]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
verdict [expr {$die_area <= 3863000.0}] outline [format "die %.2f x %.2f um, %.0f um2 (goal at most 3,863,000)" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $die_area]
verdict [expr {abs($core_width / $core_height - 1.4) <= 0.01}] outline [format "width to height %.3f" [expr {$core_width / $core_height}]]

# memories, by instance name
proc macro {wrapper} {
    foreach inst $::macros {
        if {[string match "${wrapper}?u_macro" [$inst getName]]} { return $inst }
    }
    verdict 0 macro "no macro in $wrapper"
    return ""
}
proc edge_distance {inst side} {
    set box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    switch $side {
        north { set distance [expr {[$core yMax] - [$box yMax]}] }
        south { set distance [expr {[$box yMin] - [$core yMin]}] }
        east { set distance [expr {[$core xMax] - [$box xMax]}] }
    }
    return [expr {double($distance) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
verdict [expr {[llength $macros] == 7}] macros "[llength $macros] placed"
foreach {wrapper orientation side} {u_luma_prev_even R0 north u_luma_prev_odd R0 north u_luma_next_even MX south u_luma_next_odd MX south
        u_chroma_prev MX east u_vectors R0 east u_chroma_next R0 east} {
    set inst [macro $wrapper]
    if {$inst eq ""} continue
    verdict [expr {[$inst getOrient] eq $orientation && [edge_distance $inst $side] < 3.78}] orientation \
        "$wrapper [$inst getOrient] at [format %.1f [edge_distance $inst $side]] um from the $side edge"
}

# east column, top to bottom, centred between the luma rows
set column [lmap wrapper {u_chroma_prev u_vectors u_chroma_next} { macro $wrapper }]
set north_row [macro u_luma_prev_even]
set south_row [macro u_luma_next_even]
if {"" ni $column && $north_row ne "" && $south_row ne ""} {
    lassign $column chroma_prev vectors chroma_next
    set ordered [expr {[[$chroma_prev getBBox] yMin] >= [[$vectors getBBox] yMax] && [[$vectors getBBox] yMin] >= [[$chroma_next getBBox] yMax]}]
    set column_middle [expr {([[$chroma_prev getBBox] yMax] + [[$chroma_next getBBox] yMin]) / 2.0}]
    set rows_middle [expr {([[$north_row getBBox] yMin] + [[$south_row getBBox] yMax]) / 2.0}]
    set offset [expr {($column_middle - $rows_middle) / $dbu}]
    verdict [expr {$ordered && abs($offset) < 3.78}] column [format "u_chroma_prev above u_vectors above u_chroma_next, %s, %.1f um from the middle of the luma rows" \
        [expr {$ordered ? "in order" : "out of order"}] $offset]
    set column_low [[$chroma_next getBBox] yMin]
    set column_high [[$chroma_prev getBBox] yMax]
}

# macros inside the die, on the manufacturing grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    lassign [$inst getOrigin] origin_x origin_y
    set off_grid {}
    foreach {label value} [list x $origin_x y $origin_y] {
        if {$value % $grid} { lappend off_grid $label }
    }
    set overlaps {}
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend overlaps [$other getName]
        }
    }
    verdict [expr {$inside && ![llength $off_grid] && ![llength $overlaps]}] macro_legal \
        [format "%s at (%.3f, %.3f) um, %s the die, %s, overlaps %s" [$inst getName] [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}] \
            [expr {$inside ? "inside" : "outside"}] [expr {[llength $off_grid] ? "off the ${grid}-unit grid in $off_grid" : "on the grid"}] \
            [expr {[llength $overlaps] ? $overlaps : "nothing"}]]
}

# legal placement of every instance
set placement_clean [expr {![catch {check_placement -verbose} placement_message]}]
verdict $placement_clean placement [expr {$placement_clean ? "check_placement clean" : "check_placement: $placement_message"}]

# supply pins on VDD and VSS, macros included
set supply_pins [dict create]
set off_supply {}
set supply_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $supply_pins $master_name]} {
        set pins {}
        foreach mterm [$master getMTerms] {
            switch [$mterm getSigType] {
                POWER { lappend pins [$mterm getName] VDD }
                GROUND { lappend pins [$mterm getName] VSS }
            }
        }
        dict set supply_pins $master_name $pins
    }
    foreach {pin expected} [dict get $supply_pins $master_name] {
        incr supply_count
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend off_supply "[$inst getName]/$pin on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
        }
    }
}
verdict [expr {![llength $off_supply]}] supply "$supply_count supply pins, [llength $off_supply] not on VDD or VSS [lrange $off_supply 0 3]"
foreach net {VDD VSS} {
    set grid_clean [expr {![catch {check_power_grid -net $net} grid_message]}]
    verdict $grid_clean supply [expr {$grid_clean ? "check_power_grid $net clean" : "check_power_grid $net: $grid_message"}]
}

# halos and keep-outs: no cell within 20 um of a macro
set halo [expr {round(20.0 * $dbu)}]
foreach inst $macros {
    lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] x1 y1 x2 y2
    set halo_box [$inst getHalo]
    set has_halo [expr {$halo_box ne "NULL" && [$halo_box xMin] >= $halo && [$halo_box yMin] >= $halo && [$halo_box xMax] >= $halo && [$halo_box yMax] >= $halo}]
    set intruders 0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set box [$cell getBBox]
        if {[$box xMax] > $x1 - $halo && [$box xMin] < $x2 + $halo && [$box yMax] > $y1 - $halo && [$box yMin] < $y2 + $halo} { incr intruders }
    }
    verdict [expr {$has_halo && $intruders == 0}] halo "[$inst getName]: halo [expr {$has_halo ? "set" : "missing"}], $intruders cells inside"
}

# pin sides
set sides {
    west {s_axis_* s_axil_* irq reg_clk rst_n reg_rst_n scan_* test_mode}
    east {m_axis_*}
    south {clk}
}
set misplaced {}
set signal_bterms {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend signal_bterms $bterm }
}
foreach bterm $signal_bterms {
    set name [$bterm getName]
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set expected $side } }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set side unplaced
    if {[$box xMin] <= [$die xMin]} { set side west }
    if {[$box xMax] >= [$die xMax]} { set side east }
    if {[$box yMin] <= [$die yMin]} { set side south }
    if {[$box yMax] >= [$die yMax]} { set side north }
    if {$side ne $expected} { lappend misplaced "$name $side" }
    if {[string match m_axis_* $name] && [info exists column_low] && [$box yMax] > $column_low && [$box yMin] < $column_high} {
        lappend misplaced "$name beside the east column"
    }
    if {$name eq "clk"} { set clock_x [expr {([$box xMin] + [$box xMax]) / 2}] }
}
verdict [expr {![llength $misplaced]}] pins "[llength $signal_bterms] pins, [llength $misplaced] on a wrong side [lrange $misplaced 0 5]"
set next_even [macro u_luma_next_even]
set next_odd [macro u_luma_next_odd]
if {[info exists clock_x] && $next_even ne "" && $next_odd ne ""} {
    verdict [expr {$clock_x > [[$next_even getBBox] xMax] && $clock_x < [[$next_odd getBBox] xMin]}] pins \
        [format "clk at x %.1f um, next-frame luma gap from %.1f to %.1f um" [expr {double($clock_x) / $dbu}] \
            [expr {double([[$next_even getBBox] xMax]) / $dbu}] [expr {double([[$next_odd getBBox] xMin]) / $dbu}]]
}

# routing layers
set top_signal [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set high {}
foreach bterm $signal_bterms {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} { lappend high [$bterm getName] }
        }
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_signal} { lappend high [$net getName]; break }
    }
}
set top_metal_2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} { incr top_metal_2 }
        }
    }
}
verdict [expr {![llength $high] && $top_metal_2 == 0}] layers "[llength $high] signal shapes above Metal5, $top_metal_2 supply shapes on TopMetal2"

# scan
verdict [expr {$scan_flops > 0 && ![llength $plain_flops]}] scan "$scan_flops scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 3]"

# chains from scan_in to scan_out, through buffers
proc scan_load {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return end }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [scan_load [$output getNet] $port]
                    if {$found ne ""} { return $found }
                }
            }
        }
    }
    return ""
}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set next [expr {$net eq "NULL" ? "" : [scan_load $net "scan_out\[$chain\]"]}]
    while {$next ne "" && $next ne "end" && $length <= $scan_flops} {
        incr length
        set net [[$next findITerm Q] getNet]
        set next [scan_load $net "scan_out\[$chain\]"]
    }
    verdict [expr {$next eq "end" && $length > 0}] chains "chain $chain: $length flops[expr {$next eq "end" ? "" : ", does not reach scan_out"}]"
    incr stitched $length
}
verdict [expr {$stitched == $scan_flops}] chains "$stitched of $scan_flops scan flops on a chain"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: passed"
