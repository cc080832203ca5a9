set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo

# kit macro inside a wrapper
proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $wrapper"
    }
    return [lindex $found 0]
}

# lower left corner on the site grid, rounded down, and on a row boundary
proc place_at {inst x y orientation} {
    set core_bottom [expr {double([[[ord::get_db_block] getCoreArea] yMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
    set y [expr {round(($y - $core_bottom) / 3.78) * 3.78 + $core_bottom}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set prev_even [find_macro u_luma_prev_even]
set prev_odd [find_macro u_luma_prev_odd]
set next_even [find_macro u_luma_next_even]
set next_odd [find_macro u_luma_next_odd]
set chroma_prev [find_macro u_chroma_prev]
set chroma_next [find_macro u_chroma_next]
set vectors [find_macro u_vectors]

set luma_width [expr {double([[$prev_even getMaster] getWidth]) / $dbu}]
set luma_height [expr {double([[$prev_even getMaster] getHeight]) / $dbu}]
set vectors_width [expr {double([[$vectors getMaster] getWidth]) / $dbu}]
set vectors_height [expr {double([[$vectors getMaster] getHeight]) / $dbu}]

# previous-frame luma along the north edge, pins facing south
# the pair is 200 um in from the west edge and 20 um apart
set west_offset 200.0
set pair_gap 20.0
set north_y [expr {$core_top - $luma_height}]
place_at $prev_even [expr {$core_left + $west_offset}] $north_y R0
place_at $prev_odd [expr {$core_left + $west_offset + $luma_width + $pair_gap}] $north_y R0

# next-frame luma along the south edge, pins facing north, with the clock entry between them
set clock_gap 60.0
place_at $next_even [expr {$core_left + $west_offset}] $core_bottom MX
place_at $next_odd [expr {$core_left + $west_offset + $luma_width + $clock_gap}] $core_bottom MX

# east column against the east edge, centred between the luma rows
# from the top: previous-frame chroma with pins north, vectors, and next-frame chroma with pins south
# the vector memory's pins face a channel that opens to the west, since it is narrower than the chroma pair
# the channel holds its register rows and every one of its nets on their way west: 60 um overflowed at global route
set vectors_channel 100.0
set column_height [expr {2 * $luma_height + $vectors_height + $pair_gap + $vectors_channel}]
set column_bottom [expr {($core_bottom + $luma_height + $core_top - $luma_height - $column_height) / 2}]
# place_macro moves a macro by up to a site onto its pin grid, so the column stands one site in from the edge
set chroma_x [expr {$core_right - $luma_width - 0.48}]
place_at $chroma_next $chroma_x $column_bottom R0
place_at $vectors [expr {$core_right - $vectors_width - 0.48}] [expr {$column_bottom + $luma_height + $vectors_channel}] R0
place_at $chroma_prev $chroma_x [expr {$column_bottom + $luma_height + $vectors_channel + $vectors_height + $pair_gap}] MX

# macros inside the core and apart, then fixed
set macros [list $prev_even $prev_odd $next_even $next_odd $chroma_prev $chroma_next $vectors]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core, which is too small for the macro arrangement"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
    $inst setPlacementStatus FIRM
}

# halos
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macros {
    $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu 0
}

# blockages in channels narrower than 40 um, between macros and between a macro and the core edge
# rows beside a macro are cut, and a row segment reaches the supply only where it spans a whole TopMetal1 strap of each net,
# so a channel between macros side by side is blocked unless its rows span one strap pitch and a strap width (75.6 and 5 um)
set narrow [expr {round(40.0 * $dbu)}]
set narrow_rows [expr {round((2 * $halo + 75.6 + 5.0) * $dbu)}]
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set edges [list [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] \
                [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]] \
                [list [$core xMin] [$core yMin] [$core xMax] [$core yMin]] \
                [list [$core xMin] [$core yMax] [$core xMax] [$core yMax]]]
# rows under such a channel are cut too, since a rail piece there would reach no strap of its net
proc cut_rows_under {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} continue
        set site [$row getSite]
        set width [$site getWidth]
        set name [$row getName]
        set orientation [$row getOrient]
        lassign [$row getOrigin] origin_x origin_y
        set west_sites [expr {max(0, ($x1 - [$box xMin]) / $width)}]
        set east_x [expr {[$box xMin] + int(ceil(double($x2 - [$box xMin]) / $width)) * $width}]
        set east_sites [expr {max(0, ([$box xMax] - $east_x) / $width)}]
        odb::dbRow_destroy $row
        if {$west_sites} { odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orientation HORIZONTAL $west_sites $width }
        if {$east_sites} { odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orientation HORIZONTAL $east_sites $width }
    }
}

set channels 0
for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] x1 y1 x2 y2
    foreach other [concat [lrange $boxes [expr {$i + 1}] end] $edges] {
        lassign $other u1 v1 u2 v2
        set overlap_x1 [expr {max($x1, $u1)}]
        set overlap_x2 [expr {min($x2, $u2)}]
        set overlap_y1 [expr {max($y1, $v1)}]
        set overlap_y2 [expr {min($y2, $v2)}]
        if {$overlap_y2 > $overlap_y1 && $overlap_x1 > $overlap_x2 && $overlap_x1 - $overlap_x2 < max($narrow, $narrow_rows)} {
            # the halos cut the rows above and below the facing edges too
            set bottom [expr {max([$core yMin], $overlap_y1 - $halo_dbu)}]
            set top [expr {min([$core yMax], $overlap_y2 + $halo_dbu)}]
            odb::dbBlockage_create $block $overlap_x2 $bottom $overlap_x1 $top
            cut_rows_under $overlap_x2 $bottom $overlap_x1 $top
            incr channels
        }
        if {$overlap_x2 > $overlap_x1 && $overlap_y1 > $overlap_y2 && $overlap_y1 - $overlap_y2 < $narrow} {
            odb::dbBlockage_create $block $overlap_x1 $overlap_y2 $overlap_x2 $overlap_y1
            incr channels
        }
    }
}
puts "floorplan: [llength $macros] macros placed, $channels narrow channels blocked"

# pins by side, buses in bit order
proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

# west: test at the bottom, pixel input in the middle, register port at the top
set height [expr {$core_top - $core_bottom}]
foreach {from to pins} [list \
        0.05 0.20 [concat [ports scan_*] [ports test_mode]] \
        0.22 0.58 [ports s_axis_*] \
        0.60 0.64 {rst_n reg_rst_n reg_clk} \
        0.66 0.95 [concat [ports s_axil_*] [ports irq]]] {
    set region "left:[expr {$core_bottom + $from * $height}]-[expr {$core_bottom + $to * $height}]"
    set_io_pin_constraint -region $region -group -order -pin_names $pins
}

# east: pixel output above the column
# a port split above and below the column put the output queue on both sides, and its nets ran round the column
set column_high [expr {double([[$chroma_prev getBBox] yMax]) / $dbu + $halo}]
set_io_pin_constraint -region "right:[expr {$column_high + 20}]-[expr {$column_high + 280}]" -group -order -pin_names [ports m_axis_*]

# core clock between the next-frame luma macros
set gap_left [expr {double([[$next_even getBBox] xMax]) / $dbu}]
set gap_right [expr {double([[$next_odd getBBox] xMin]) / $dbu}]
set gap_middle [expr {($gap_left + $gap_right) / 2}]
set_io_pin_constraint -region "bottom:[expr {$gap_middle - 5}]-[expr {$gap_middle + 5}]" -pin_names clk

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks
