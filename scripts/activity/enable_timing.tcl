# usage: openroad -exit enable_timing.tcl, with DATABASE, SPEF, REQUEST and RESULT set
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc constraints/memc_func.sdc
read_spef $::env(SPEF)

# placed instances by name without escapes
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set placed([string map {\\ ""} [$inst getName]]) $inst
}

proc location {cell} {
    set name [string map {\\ ""} [get_full_name $cell]]
    if {![info exists ::placed($name)]} {
        puts "FAIL no placed instance $name"
        exit 1
    }
    set box [$::placed($name) getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scale}]]
}

proc worst {paths} {
    if {[llength $paths] == 0} {
        return {}
    }
    return [lindex $paths 0]
}

set request [open $::env(REQUEST)]
set result [open $::env(RESULT) w]
set count 0
while {[gets $request line] >= 0} {
    lassign [split $line "|"] name reference sources targets
    # brackets in the names are literal, not patterns
    set source_cells {}
    foreach source $sources {
        lappend source_cells [get_cells [string map {[ \\[ ] \\]} $source]]
    }
    set target_cells {}
    foreach target $targets {
        lappend target_cells [get_cells [string map {[ \\[ ] \\]} $target]]
    }
    set target_pins [get_pins -of_objects $target_cells -filter "lib_pin_name == D"]
    if {[llength $source_cells] != [llength $sources] || [llength $target_pins] != [llength $targets]} {
        puts "FAIL $name: [llength $source_cells] of [llength $sources] sources, [llength $target_pins] of [llength $targets] targets found"
        exit 1
    }

    # enable sources to the registers' inputs, through today's hold logic
    set path_end [worst [find_timing_paths -from $source_cells -to $target_pins -path_delay max -group_path_count 1]]
    if {$path_end eq ""} {
        puts "FAIL $name: no path from its enable sources"
        exit 1
    }
    # a path end lasts only until the next search, so its figures are taken at once
    set slack [expr {[$path_end slack] * 1e9}]
    set arrival [expr {[$path_end data_arrival_time] * 1e9}]
    set required [expr {[$path_end data_required_time] * 1e9}]
    set path_pins [[$path_end path] pins]
    set endpoint [get_full_name [lindex $path_pins 0]]
    set target_names {}
    foreach pin $target_pins {
        lappend target_names [get_full_name $pin]
    }
    if {[lsearch -exact $target_names $endpoint] < 0} {
        puts "FAIL $name: worst path ends at $endpoint"
        exit 1
    }
    set cells {}
    set start ""
    foreach pin [lreverse $path_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin lib_pin_name] eq "CLK" && [string match {sg13g2_sdfrbpq*} [get_property $cell ref_name]]} {
            set start $cell
            set cells [list [get_full_name $cell]]
        } elseif {$start ne "" && [lsearch -exact $cells [get_full_name $cell]] < 0} {
            lappend cells [get_full_name $cell]
        }
    }
    if {$start eq ""} {
        puts "FAIL $name: the worst path starts at no flop"
        exit 1
    }
    set levels [expr {[llength $cells] - 2}]
    set buffers 0
    foreach cell [lrange $cells 1 end-1] {
        if {[string match {sg13g2_buf_*} [get_property [get_cells $cell] ref_name]]} { incr buffers }
    }

    # a gate in the bank: its own check against its clock
    set gate_end [worst [find_timing_paths -to [get_pins $reference/GATE] -path_delay max -group_path_count 1]]
    if {$gate_end eq ""} {
        puts "FAIL $name: no check at $reference"
        exit 1
    }
    set gate_required [expr {[$gate_end data_required_time] * 1e9}]
    set gate_arrival [expr {[$gate_end data_arrival_time] * 1e9}]
    lassign [location $start] start_x start_y
    lassign [location [get_cells $reference]] gate_x gate_y
    set distance [expr {abs($start_x - $gate_x) + abs($start_y - $gate_y)}]
    puts $result [format "TIMING %s %.3f %.3f %.3f %.3f %.3f %d %d %.0f %s" $name $slack $arrival $required $gate_required \
        $gate_arrival $levels $buffers $distance [get_full_name $start]]
    incr count
}
close $result
puts "TIMING $count candidates"
