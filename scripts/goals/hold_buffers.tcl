# usage: openroad -exit hold_buffers.tcl, with DATABASE set and SPEF_SLOW and SPEF_FAST each set to a file, to "none"
# for placement estimates or to "global_routing" for estimates on a database's global routes
set limit [expr {[info exists ::env(HOLD_BUFFER_LIMIT)] ? $::env(HOLD_BUFFER_LIMIT) : 500}]
foreach name {DATABASE SPEF_SLOW SPEF_FAST} {
    if {![info exists ::env($name)]} {
        puts "HOLD BUFFERS FAIL: $name not set"
        exit 1
    }
}
foreach file [list $::env(DATABASE) $::env(SPEF_SLOW) $::env(SPEF_FAST)] {
    if {$file ni {none global_routing} && ![file readable $file]} {
        puts "HOLD BUFFERS FAIL: no file $file"
        exit 1
    }
}

# both corners in one session, so that each buffer's worst path is taken over both
# the flow's constraints time the scan paths too, as its hold repair saw them
define_corners slow fast
foreach corner {slow fast} suffix {slow_1p08V_125C fast_1p32V_m40C} macro_suffix {slow_1p08V_125C fast_1p32V_m55C} {
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib
    foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
        read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_suffix.lib
    }
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc constraints/memc_flow.sdc
foreach corner {slow fast} {
    set spef $::env(SPEF_[string toupper $corner])
    if {$spef in {none global_routing}} {
        source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
        estimate_parasitics [expr {$spef eq "none" ? "-placement" : "-global_routing"}]
        puts "$corner: [expr {$spef eq "none" ? "placement" : "global-route"}] estimates"
    } else {
        read_spef -corner $corner $spef
    }
}

# hold buffers by name and by master
set buffers [dict create]
foreach cell [get_cells -quiet hold*] { dict set buffers [sta::sta_to_db_inst $cell] $cell }
set named [dict size $buffers]
set delay_cells [get_cells -quiet * -filter "ref_name =~ sg13g2_dlygate*"]
foreach cell $delay_cells { dict set buffers [sta::sta_to_db_inst $cell] $cell }
puts "hold buffers: $named named hold*, [llength $delay_cells] of masters sg13g2_dlygate*, [dict size $buffers] in all"
array set masters {}
dict for {inst cell} $buffers { incr masters([get_property $cell ref_name]) }
foreach master [lsort [array names masters]] { puts "  $masters($master) $master" }

# registers that no clock gate stops
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc walk {net gated} {
    if {$net eq "NULL"} return
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            walk [output_net $inst] $gated
        } elseif {[string match sg13g2_slgcp_* $master]} {
            walk [output_net $inst] 1
        } else {
            dict set ::gated $inst $gated
        }
    }
}
set block [ord::get_db_block]
set gated [dict create]
foreach port {clk reg_clk} { walk [[$block findBTerm $port] getNet] 0 }

# late arrival of the rising clock at a pin in one corner
proc clock_arrival {pin corner} {
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] ne $corner} continue
        if {$arrival eq "" || [$path arrival] > $arrival} { set arrival [$path arrival] }
    }
    $paths finish
    return $arrival
}
proc clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} { return $pin }
    }
    return ""
}

# each buffer's worst min-delay path through its output, over both corners
set causes {sram free skew short untimed}
foreach cause $causes {
    set count($cause) 0
    set scan($cause) 0
    set spreads($cause) {}
    set hold_times($cause) {}
}
dict for {inst cell} $buffers {
    set worst ""
    foreach path_end [find_timing_paths -through [get_pins -of_objects $cell -filter "direction == output"] -path_delay min] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
    }
    if {$worst eq ""} {
        incr count(untimed)
        puts "BUFFER [get_full_name $cell] untimed"
        continue
    }
    set corner [lindex [[$worst path] tag] 1]
    set start [get_property $worst startpoint]
    set end [get_property $worst endpoint]
    set capture [$worst target_clk_delay]
    # a port launches at its input delay, which the constraints give against the clock's mean arrival
    set launch [[[$worst path] start_path] arrival]
    set free 0
    if {![$start is_top_level_port]} {
        set register [get_cells -of_objects $start]
        set pin [clock_pin $register]
        if {$pin ne "" && [clock_arrival $pin $corner] ne ""} { set launch [clock_arrival $pin $corner] }
        set register [sta::sta_to_db_inst $register]
        set free [expr {[dict exists $gated $register] && ![dict get $gated $register]}]
    }
    set spread [expr {($capture - $launch) * 1e9}]
    if {![$end is_top_level_port] && [string match RM_IHPSG13_* [get_property [get_cells -of_objects $end] ref_name]]} {
        set cause sram
    } elseif {$free && $spread > 0.1} {
        set cause free
    } elseif {$spread > 0.1} {
        set cause skew
    } else {
        set cause short
    }
    incr count($cause)
    lappend spreads($cause) $spread
    lappend hold_times($cause) [expr {[$worst margin] * 1e9}]
    if {[string match */SCD [get_full_name $end]]} { incr scan($cause) }
    puts [format "BUFFER %s %s %s slack %.3f launch %.3f capture %.3f spread %.3f from %s to %s" [get_full_name $cell] $cause \
        $corner [expr {[$worst slack] * 1e9}] [expr {$launch * 1e9}] [expr {$capture * 1e9}] $spread \
        [get_full_name $start] [get_full_name $end]]
}

# counts and the clock spreads behind them, in ns
set labels {
    sram "SRAM input hold"
    free "launch from the free-running branch"
    skew "other skew"
    short "short paths at equal clocks"
    untimed "no timed path"
}
puts [format "\n%-38s %6s %6s %8s %8s %8s %8s" cause buffers scan spread_min median max hold_time]
foreach cause $causes {
    set sorted [lsort -real $spreads($cause)]
    set times [lsort -real $hold_times($cause)]
    if {[llength $sorted]} {
        set range [format "%8.3f %8.3f %8.3f %8.3f" [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] \
            [lindex $sorted end] [lindex $times [expr {[llength $times] / 2}]]]
    } else {
        set range [format "%8s %8s %8s %8s" - - - -]
    }
    puts [format "%-38s %6d %6d %s" [dict get $labels $cause] $count($cause) $scan($cause) $range]
}
puts "(scan: paths that end on a scan input; spread: capture clock less launch clock, late arrivals in the path's corner;"
puts " hold_time: the median of the endpoints' own hold requirement, all in ns)"
foreach cause $causes {
    set sorted [lsort -real $spreads($cause)]
    set range "spread_min - spread_max -"
    if {[llength $sorted]} { set range [format "spread_min %.3f spread_max %.3f" [lindex $sorted 0] [lindex $sorted end]] }
    puts "HOLD CAUSE $cause buffers $count($cause) scan $scan($cause) $range"
}

set total [dict size $buffers]
if {$total > $limit} {
    puts "HOLD BUFFERS FAIL: $total hold buffers, at most $limit"
    exit 1
}
puts "HOLD BUFFERS PASS: $total hold buffers, at most $limit"
