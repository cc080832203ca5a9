# timing repair on the routed block
# ECO_OUTPUT names the database to write; the routed database itself is left as it is
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PROJECT_ROOT)/flow/lib/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(MEMC_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics
# the kit's rules are nominal, so the slow corner takes 1.12 times their capacitance and the fast corner 0.88, as sign-off does
proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
    write_spef $::env(RESULTS_DIR)/${name}_slow.spef
    adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
    write_spef $::env(RESULTS_DIR)/${name}_fast.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
    }
}

proc slack_report {label} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts [format "eco: %s %s setup worst %.3f ns, total %.3f ns; hold worst %.3f ns" $label $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}

# a net named as an instance makes the written netlist illegal, so such nets take a suffix
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "eco: $renamed nets renamed apart from instances"

extract 5_4_eco_before
slack_report before
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3

# pins and places of every net before the repair
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set before [net_signatures]

# cells as they were, so that only new and resized ones move
set block [ord::get_db_block]
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}

remove_fillers
global_route -start_incremental

# clock nets over the library's fanout limit of 8, or with a register or macro far from its driver
# the sinks are grouped by place, at most 8 within 100 um, and each group gets a buffer of its own
set split_master [[ord::get_db] findMaster sg13g2_buf_16]
set reach [expr {round(100.0 * [$block getDbUnitsPerMicron])}]
set far_limit [expr {round(150.0 * [$block getDbUnitsPerMicron])}]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far 0
    foreach load $loads {
        if {[string match sg13g2_buf_* [[[[lindex $load 2] getInst] getMaster] getName]]} continue
        if {[string match sg13g2_slgcp_* [[[[lindex $load 2] getInst] getMaster] getName]]} continue
        set far [expr {max($far, abs([lindex $load 0] - $driver_x) + abs([lindex $load 1] - $driver_y))}]
    }
    if {[llength $loads] <= 8 && $far <= $far_limit} continue

    # groups: the westmost free sink and its nearest free neighbours within reach
    set free [lsort -integer -index 0 $loads]
    set group_index 0
    while {[llength $free]} {
        lassign [lindex $free 0] seed_x seed_y
        set near {}
        foreach load $free {
            set distance [expr {abs([lindex $load 0] - $seed_x) + abs([lindex $load 1] - $seed_y)}]
            if {$distance <= $reach} { lappend near [list $distance $load] }
        }
        set members {}
        foreach entry [lrange [lsort -integer -index 0 $near] 0 7] { lappend members [lindex $entry 1] }
        set remaining {}
        foreach load $free {
            if {[lsearch -exact $members $load] < 0} { lappend remaining $load }
        }
        set free $remaining

        set name "[$net getName]_group$group_index"
        set buffer [odb::dbInst_create $block $split_master "${name}_buffer"]
        set group_net [odb::dbNet_create $block $name]
        $group_net setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member x y iterm
            incr sum_x $x
            incr sum_y $y
            $iterm disconnect
            $iterm connect $group_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $group_net
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        incr group_index
    }
    if {$group_index > 8} {
        puts "eco: [$net getName] drives $group_index groups"
    }
    incr split
}
puts "eco: $split clock nets split into groups of at most 8 sinks within 100 um"

# register port's tree against the routed core clock tree
# the flow matched the two trees' mean insertion with placement parasitics, and the routed clk tree came out later
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival reg_clk slow]}]
set port_net [[$block findBTerm reg_clk] getNet]
set port_box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
set trims 0
while {$gap > 0.07 && $trims < 8} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "reg_clk_trim_$trims"]
    set net [odb::dbNet_create $block "reg_clk_trim_net_$trims"]
    $net setSigType CLOCK
    foreach load [$port_net getITerms] {
        $load disconnect
        $load connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {[$port_box xMax] + round(30.0 * [$block getDbUnitsPerMicron])}] [$port_box yMin]
    $buffer setPlacementStatus PLACED
    incr trims
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival reg_clk slow]}]
}
puts [format "eco: %d buffers ahead of the reg_clk tree, now %.3f ns from clk at slow" $trims $gap]
global_connect

# slew and capacitance against the extracted wires
# global routing underestimated the reset tree's wires; the slew margin covers the SRAM inputs, whose limit at the typical corner, which the flow does not load, is tighter than the fast corner's slew there
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
puts "eco: [expr {[llength [$block getInsts]] - [llength $kept]}] cells new, resized or not placed"
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

# rip up every net whose pins changed, and route those again
set after [net_signatures]
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
puts "eco: $changed nets to route again"

# wires with extended ends
# the router stops on reading back some of its own wires that begin with an extended point (DRT-1010), all of them
# on nets whose pins had not changed, so every such net is routed again
proc extended_nets {} {
    set extended {}
    set decoder [odb::dbWireDecoder]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        $decoder begin [$net getWire]
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_POINT_EXT} {
                lappend extended $net
                break
            }
        }
    }
    return $extended
}
set extended [extended_nets]
foreach net $extended {
    odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $extended] more nets with extended wire ends to route again"
global_route -end_incremental
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# antenna diodes for the rerouted nets, while the fill is out
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_arguments
    incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

extract 5_4_eco_after
slack_report after

write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
