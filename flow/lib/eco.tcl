# timing repair on a routed block
# ECO_INPUT is the routed database, ECO_SPEF_DIR holds its extracted wires and ECO_OUTPUT names the database to write
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/lib/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(MEMC_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics
# extract_parasitics rewrites every net's wire in its own order and drops the router's patches, and the router
# misreads wires in that form (DRT-1010, or shorts all over the block), so extraction runs in sessions of its own
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/memc_$corner.spef
}

foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "eco: before %s setup worst %.3f ns, total %.3f ns; hold worst %.3f ns" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end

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
        } elseif {[[[$iterm getInst] getMaster] isBlock]} {
            # a macro's clock pin lies far from its origin
            set box [$iterm getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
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

        while {[$block findNet "[$net getName]_group$group_index"] ne "NULL"} { incr group_index }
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
set index 0
while {$gap > 0.07 && $trims < 8} {
    while {[$block findInst "reg_clk_trim_$index"] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "reg_clk_trim_$index"]
    set net [odb::dbNet_create $block "reg_clk_trim_net_$index"]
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

# free-running registers of clk against the clock's mean insertion
# the flow equalizes the gated branches only, and the free-running registers, which include most of the registers
# beside the signal ports, come out about 0.4 ns earlier; a port register must stand within 500 ps of the mean, so
# each free-running register more than 0.38 ns early at slow gets small buffers of its own ahead of its clock pin,
# one at a time until it is within that; the input FIFO's gates on that branch already stand later and are left alone
proc free_running_registers {port_name} {
    # registers whose clock comes from the port through buffers only
    set block [ord::get_db_block]
    set found {}
    set queue [list [[$block findBTerm $port_name] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GATE] eq "NULL"} {
                lappend found $inst
            }
        }
    }
    return $found
}
set mean [mean_clock_arrival clk slow]
set port_early 0.38
set early_master [[ord::get_db] findMaster sg13g2_buf_1]
set early_index 0
set early_buffers 0
set early_registers 0
set free_insts [free_running_registers clk]
foreach inst $free_insts {
    set clock_pin [$inst findITerm CLK]
    set pin [get_pins "[$inst getName]/CLK"]
    set count 0
    while {[get_property $pin arrival_max_rise] < $mean - $port_early && $count < 4} {
        while {[$block findInst "port_clock_delay_$early_index"] ne "NULL" || [$block findNet "port_clock_delay_net_$early_index"] ne "NULL"} {
            incr early_index
        }
        set buffer [odb::dbInst_create $block $early_master "port_clock_delay_$early_index"]
        set net [odb::dbNet_create $block "port_clock_delay_net_$early_index"]
        $net setSigType CLOCK
        set upstream [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $net
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        incr count
    }
    if {$count} {
        incr early_registers
        incr early_buffers $count
    }
}
set earliest ""
foreach inst $free_insts {
    set pin [get_pins "[$inst getName]/CLK"]
    set arrival [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
}
puts [format "eco: %d free-running registers of clk, %d more than %.2f ns before the mean of %.3f ns at slow given %d buffers; earliest now %.3f ns" \
    [llength $free_insts] $early_registers $port_early $mean $early_buffers $earliest]
global_connect

# slew and capacitance against the extracted wires
# global routing underestimated the reset tree's wires; the slew margin covers the SRAM inputs, whose limit at the typical corner, which the flow does not load, is tighter than the fast corner's slew there
repair_design -slew_margin 25 -cap_margin 10

# repair_design rebuffers without wires here, so a gate with no stronger size keeps its slew on a long extracted
# route; each net still over the limit gets a buffer beside its driver, which then takes the wire
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set slew_report [sta::redirect_string_end]
set slew_nets {}
foreach line [split $slew_report "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
        error "eco: unread slew report line: $line"
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {$pin eq ""} {
        set pin [get_ports -quiet $pin_name]
        if {$pin ne ""} continue
        error "eco: slew report names $pin_name, which is neither a pin nor a port"
    }
    lappend slew_nets [get_full_name [get_nets -of_objects $pin]]
}
set slew_master [[ord::get_db] findMaster sg13g2_buf_4]
set slew_index 0
set mended 0
foreach net_name [lsort -unique $slew_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads]} continue
    while {[$block findInst "slew_buffer_$slew_index"] ne "NULL" || [$block findNet "slew_net_$slew_index"] ne "NULL"} {
        incr slew_index
    }
    set buffer [odb::dbInst_create $block $slew_master "slew_buffer_$slew_index"]
    set load_net [odb::dbNet_create $block "slew_net_$slew_index"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $load_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $load_net
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr mended
}
puts "eco: $mended nets over the slew limit on extracted wires, each given a buffer beside its driver"

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# a diode beside each SRAM pin and each gate on an SRAM output that the repairs moved onto a net without one
source $::env(PROJECT_ROOT)/flow/lib/macro_diodes.tcl
puts "eco: [add_macro_diodes] diodes added at SRAM pins"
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

global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_arguments [list -output_drc $drc_report -verbose 1]
file delete $drc_report
detailed_route {*}$route_arguments

# antenna diodes for the rerouted nets, while the fill is out
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_arguments
    incr rounds
}
puts "eco: $rounds rounds of antenna repair"
filler_placement $::env(FILL_CELLS)
global_connect

# markers of the last route and antennas of the filled block
# the router leaves its report empty when it ends clean, so a missing report means it never finished
if {![file exists $drc_report]} {
    error "eco: no router report $drc_report"
}
set markers [regexp -all -line {^violation type:} [exec cat $drc_report]]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
puts "eco: $markers router markers, $antennas nets with antenna violations"
check_macro_diodes eco

if {$markers || $antennas} {
    write_db [file rootname $::env(ECO_OUTPUT)]_failed.odb
    error "eco: the repaired block is not clean"
}
write_db $::env(ECO_OUTPUT)
exec cp [file rootname $::env(ECO_INPUT)].sdc [file rootname $::env(ECO_OUTPUT)].sdc
