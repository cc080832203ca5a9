# usage: openroad -exit parts.tcl, with DATABASE, ACTIVITY and SCOPE set, SPEF set to a file, to "none" for placement
# estimates or to "global_routing" for estimates on a database's global routes, and POWER_LOG optionally naming
# the log of power.tcl for the same inputs
foreach name {DATABASE SPEF ACTIVITY SCOPE} {
    if {![info exists ::env($name)]} {
        puts "POWER PARTS FAIL: $name not set"
        exit 1
    }
}
foreach file [list $::env(DATABASE) $::env(ACTIVITY) $::env(SPEF)] {
    if {$file ni {none global_routing} && ![file readable $file]} {
        puts "POWER PARTS FAIL: no file $file"
        exit 1
    }
}

# libraries, layout, constraints and parasitics as the idle-power check reads them
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match *clkbuf* [[$inst getMaster] getName]]} { incr clock_buffers }
}
set ::clock_tree_built [expr {$clock_buffers > 0}]
read_sdc constraints/memc_func.sdc
if {$::env(SPEF) in {none global_routing}} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics [expr {$::env(SPEF) eq "none" ? "-placement" : "-global_routing"}]
} else {
    read_spef $::env(SPEF)
}
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated 0
regexp {saif\s+(\d+)} $annotation -> annotated
regexp {unannotated\s+(\d+)} $annotation -> unannotated
set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts [format "activity annotates %d of %d pins, %.1f%%" $annotated [expr {$annotated + $unannotated}] $share]
if {$share < 95.0} {
    puts "POWER PARTS FAIL: activity annotates less than 95% of the pins"
    exit 1
}

# the figure of power.tcl
array set no_keys {}
set scene [sta::parse_scene no_keys]
set design_total [lindex [sta::design_power $scene] 3]

# clock network from each clock port through buffers, inverters and clock gates down to its sinks
proc tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc walk {net tree parent} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[tree_cell $inst]} {
            dict set ::tree $inst $tree
            dict set ::parent $inst $parent
            dict lappend ::children $parent $inst
            set net [output_net $inst]
            if {$net ne "NULL"} { walk $net $tree $inst }
        } else {
            lappend ::sinks [list $inst $parent]
        }
    }
}
set tree [dict create]
set parent [dict create]
set children [dict create]
set sinks {}
foreach port {clk reg_clk} {
    walk [[$block findBTerm $port] getNet] $port $port
}
proc is_gate {inst} {
    return [expr {$inst ni {clk reg_clk} && [string match sg13g2_slgcp_* [[$inst getMaster] getName]]}]
}
proc gates {cells} {
    return [llength [lmap cell $cells { expr {[is_gate $cell] ? $cell : [continue]} }]]
}
proc ancestors {inst} {
    set chain {}
    while {[dict exists $::parent $inst]} {
        set inst [dict get $::parent $inst]
        lappend chain $inst
    }
    return $chain
}

# free-running branch: the common ancestor of the clk sinks that no gate stops, raised to just below the bank,
# where a net drives clock gates directly
set free_chains {}
foreach sink $sinks {
    set chain [lreverse [list [lindex $sink 1] {*}[ancestors [lindex $sink 1]]]]
    if {[lindex $chain 0] eq "clk" && ![gates $chain]} { lappend free_chains $chain }
}
if {![llength $free_chains]} {
    puts "POWER PARTS FAIL: no clk sink outside the gated branches"
    exit 1
}
set common [lindex $free_chains 0]
foreach chain $free_chains {
    set depth 0
    while {$depth < [llength $common] && [lindex $common $depth] eq [lindex $chain $depth]} { incr depth }
    set common [lrange $common 0 [expr {$depth - 1}]]
}
set free_root [lindex $common end]
while {$free_root ne "clk" && [dict get $parent $free_root] ne "clk" && ![gates [dict get $children [dict get $parent $free_root]]]} {
    set free_root [dict get $parent $free_root]
}
if {$free_root eq "clk"} {
    puts "POWER PARTS FAIL: the free-running sinks hang on the clk port"
    exit 1
}
puts "clock: free-running branch below [$free_root getName] ([[$free_root getMaster] getName]), [llength $sinks] sinks"

# each clock cell's part
set clock_part [dict create]
dict for {inst port} $tree {
    set chain [ancestors $inst]
    if {$port eq "reg_clk"} {
        set part clock_reg_clk
    } elseif {[is_gate $inst]} {
        set part clock_root
    } elseif {$inst eq $free_root || $free_root in $chain} {
        set part clock_free
    } elseif {[gates $chain]} {
        set part clock_gated
    } else {
        set part clock_root
    }
    dict set clock_part $inst $part
}

# every cell's own power
set cells [get_cells * -filter "ref_name !~ sg13g2_fill*"]
set own [dict create]
set sta_cell [dict create]
foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    dict set own $inst [lrange [sta::instance_power $cell $scene] 0 2]
    dict set sta_cell $inst $cell
}

# switching of each clock net split into its wire and its loads' pins
# the pins' share goes to the load that presents them, so each part carries its own input capacitance
proc pin_cap {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists ::pin_caps($key)]} {
        set ::pin_caps($key) [sta::LibertyPort_capacitance [lindex [get_lib_pins */$key] 0] $::scene max]
    }
    return $::pin_caps($key)
}
set pin_share [dict create]
set clock_wire 0.0
set wire_cap 0.0
set load_cap 0.0
dict for {inst port} $tree {
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    set switching [lindex [dict get $own $inst] 1]
    set sta_net [get_nets -of_objects [get_pins -of_objects [dict get $sta_cell $inst] -filter "direction == output"]]
    set capacitance [$sta_net capacitance $scene max]
    set pins 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set share [expr {$capacitance > 0.0 ? $switching * [pin_cap $iterm] / $capacitance : 0.0}]
        set load [$iterm getInst]
        if {![dict exists $pin_share $load]} { dict set pin_share $load 0.0 }
        dict set pin_share $load [expr {[dict get $pin_share $load] + $share}]
        set pins [expr {$pins + $share}]
        set load_cap [expr {$load_cap + [pin_cap $iterm]}]
    }
    set clock_wire [expr {$clock_wire + $switching - $pins}]
    set wire_cap [expr {$wire_cap + [$sta_net wire_capacitance $scene max]}]
}
puts [format "clock: %d nets below the ports, wire %.3f pF, load pins %.3f pF" [dict size $tree] [expr {$wire_cap * 1e12}] [expr {$load_cap * 1e12}]]

# registers' internal power with only their clocks toggling
# every other pin keeps its duty, so that the clock pin's state-dependent power stays as simulated
# the duties are all read before the first change, since each change makes the next reading propagate again
set registers [get_cells * -filter "ref_name =~ *df*"]
set duties {}
foreach cell $registers {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} continue
        lappend duties $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $duties {
    sta::set_power_pin_activity $pin 0.0 $duty
}
set clock_internal [dict create]
foreach cell $registers {
    dict set clock_internal [sta::sta_to_db_inst $cell] [lindex [sta::instance_power $cell $scene] 0]
}

# parts and units, each internal, switching and leakage in watts
set keys {clock_root clock_gated clock_free clock_reg_clk clock_wire clock_pins sequential combinational hold buffers ties antennas macros}
foreach key $keys {
    set parts($key) {0 0.0 0.0 0.0}
}
proc add {key count internal switching leakage} {
    lassign $::parts($key) cells old_internal old_switching old_leakage
    set ::parts($key) [list [expr {$cells + $count}] [expr {$old_internal + $internal}] \
        [expr {$old_switching + $switching}] [expr {$old_leakage + $leakage}]]
}
add clock_wire 0 0.0 $clock_wire 0.0
set dbu [$block getDbUnitsPerMicron]
set bare "no unit in name"
foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [dict get $own $inst] internal switching leakage
    set pins [expr {[dict exists $pin_share $inst] ? [dict get $pin_share $inst] : 0.0}]
    set clock_pins 0.0
    if {[dict exists $clock_part $inst]} {
        add [dict get $clock_part $inst] 1 $internal $pins $leakage
    } elseif {[dict exists $clock_internal $inst]} {
        set clock_pins [expr {[dict get $clock_internal $inst] + $pins}]
        add clock_pins 1 [dict get $clock_internal $inst] $pins 0.0
        add sequential 1 [expr {$internal - [dict get $clock_internal $inst]}] $switching $leakage
    } else {
        if {[dict exists $pin_share $inst]} {
            set clock_pins $pins
            add clock_pins 1 0.0 $pins 0.0
        }
        if {[[$inst getMaster] isBlock]} {
            set key macros
        } elseif {[string match hold* $name] || [string match sg13g2_dlygate* $master]} {
            set key hold
        } elseif {[string match sg13g2_buf_* $master]} {
            set key buffers
        } elseif {[string match sg13g2_tie* $master]} {
            set key ties
        } elseif {[string match sg13g2_antenna* $master]} {
            set key antennas
        } else {
            set key combinational
        }
        add $key 1 $internal $switching $leakage
    }

    # a unit is the first part of a hierarchical name
    if {![regexp {^([^./]+)[./]} $name -> unit]} { set unit $bare }
    set power [expr {$internal + $leakage + $pins + ([dict exists $clock_part $inst] ? 0.0 : $switching)}]
    set sequential [expr {[dict exists $clock_internal $inst] ? $power - $clock_pins : 0.0}]
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    if {![info exists units($unit)]} { set units($unit) {0 0.0 0.0 0.0 0.0} }
    lassign $units($unit) count old_area old_power old_sequential old_clock_pins
    set units($unit) [list [expr {$count + 1}] [expr {$old_area + $area}] [expr {$old_power + $power}] \
        [expr {$old_sequential + $sequential}] [expr {$old_clock_pins + $clock_pins}]]
}

# parts table
set labels {
    clock_root "clock: trunk, bank buffers and gates"
    clock_gated "clock: gated branches' buffers"
    clock_free "clock: free-running branch's buffers"
    clock_reg_clk "clock: reg_clk tree"
    clock_wire "clock: wire"
    clock_pins "clock: sinks' clock pins"
    sequential "sequential, other"
    combinational "combinational"
    hold "hold buffers"
    buffers "other buffers"
    ties "ties"
    antennas "antenna diodes"
    macros "macros"
}
set sum 0.0
puts [format "\n%-38s %6s %10s %10s %10s %10s %7s" part cells internal switching leakage total share]
foreach key $keys {
    lassign $parts($key) count internal switching leakage
    set power [expr {$internal + $switching + $leakage}]
    set sum [expr {$sum + $power}]
    puts [format "%-38s %6d %10.4f %10.4f %10.4f %10.4f %6.1f%%" [dict get $labels $key] $count \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$power * 1e3}] \
        [expr {100.0 * $power / $design_total}]]
}
puts [format "%-38s %6s %10s %10s %10s %10.4f mW" total "" "" "" "" [expr {$sum * 1e3}]]
puts "(clock: sinks' clock pins counts the sinks, register and macro, whose clock pins it carries)"
foreach key $keys {
    lassign $parts($key) count internal switching leakage
    puts [format "PART %s cells %d internal %.4f switching %.4f leakage %.4f total %.4f" $key $count \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {($internal + $switching + $leakage) * 1e3}]]
}

# units table, largest first
puts [format "\n%-20s %6s %12s %10s %12s %12s" unit cells area_um2 power_mW sequential clock_pins]
set rows {}
foreach unit [array names units] { lappend rows [list $unit {*}$units($unit)] }
lappend rows [list "clock wire" 0 0.0 $clock_wire 0.0 0.0]
foreach row [lsort -real -decreasing -index 3 $rows] {
    lassign $row unit count area power sequential clock_pins
    puts [format "%-20s %6d %12.1f %10.4f %12.4f %12.4f" $unit $count $area [expr {$power * 1e3}] \
        [expr {$sequential * 1e3}] [expr {$clock_pins * 1e3}]]
}
if {[info exists units($bare)]} {
    lassign $units($bare) count area power
    puts [format "%d of %d cells (%.4f mW) carry no unit in their names, so the table by unit is incomplete" \
        $count [llength $cells] [expr {$power * 1e3}]]
}
foreach row $rows {
    lassign $row unit count area power sequential clock_pins
    puts [format "UNIT %s cells %d area %.1f power %.4f sequential %.4f clock_pins %.4f" [string map {" " _} $unit] \
        $count $area [expr {$power * 1e3}] [expr {$sequential * 1e3}] [expr {$clock_pins * 1e3}]]
}

# the parts against the design's total
# OpenSTA adds the cells' power in single precision, so the two sums part in the fifth digit
set tolerance [expr {1e-4 * $design_total}]
set status 0
set difference [expr {($sum - $design_total) * 1e3}]
set ok [expr {abs($sum - $design_total) <= $tolerance}]
if {!$ok} { set status 1 }
puts [format "\nPARTS CHECK parts %.4f mW, design %.4f mW, difference %.4f mW %s" [expr {$sum * 1e3}] \
    [expr {$design_total * 1e3}] $difference [expr {$ok ? "ok" : "FAIL"}]]
if {[info exists ::env(POWER_LOG)] && $::env(POWER_LOG) ne ""} {
    set figure ""
    if {[file readable $::env(POWER_LOG)]} {
        set log [open $::env(POWER_LOG)]
        regexp -line {^POWER .* total ([0-9.]+)} [read $log] -> figure
        close $log
    }
    if {$figure eq ""} {
        puts "PARTS CHECK no POWER line in $::env(POWER_LOG) FAIL"
        set status 1
    } else {
        set ok [expr {abs($sum * 1e3 - $figure) <= $tolerance * 1e3}]
        if {!$ok} { set status 1 }
        puts [format "PARTS CHECK parts %.4f mW, power.tcl %.4f mW, difference %.4f mW %s" [expr {$sum * 1e3}] \
            $figure [expr {$sum * 1e3 - $figure}] [expr {$ok ? "ok" : "FAIL"}]]
    }
}
puts "POWER PARTS [expr {$status ? "FAIL" : "PASS"}]"
exit $status
