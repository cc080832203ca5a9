# outline from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
        set buffer_area [expr {$buffer_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# core of the target utilization and aspect, on whole sites and rows
# the buffers that synthesis leaves are removed later in this step, so they do not count
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION_TARGET) / 100.0)}]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_width [expr {$core_height * $::env(CORE_ASPECT)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# die with room for the pins
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "buffer_area_um2 %.0f" $buffer_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "target_utilization_pct %s" $::env(CORE_UTILIZATION_TARGET)]
puts $report [format "core_area_um2 %.0f" $core_area]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report "die_area $::env(DIE_AREA)"
close $report
puts "outline: core $core_width x $core_height um from $cell_area um2 of cells and $macro_area um2 of macros"
