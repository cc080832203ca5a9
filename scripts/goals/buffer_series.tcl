# usage: openroad -exit buffer_series.tcl, with DATABASE set
set limit [expr {[info exists ::env(BUFFER_SERIES_LIMIT)] ? $::env(BUFFER_SERIES_LIMIT) : 6}]
set broadcast 32
if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
    puts "BUFFER SERIES FAIL: no database"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc is_delay {inst} {
    return [string match sg13g2_dlygate* [[$inst getMaster] getName]]
}

# clock nets, from each clock port through buffers, inverters and clock gates
proc clock_walk {net} {
    if {$net eq "NULL" || [dict exists $::clock_nets $net]} return
    dict set ::clock_nets $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} { clock_walk [output_net $inst] }
    }
}
set clock_nets [dict create]
foreach port {clk reg_clk} { clock_walk [[$block findBTerm $port] getNet] }

# the longest series of buffers below a net: {buffers delay_cells masters last_load loads}
# hold cells are passed through but not counted as buffers
proc series {net} {
    set best {0 0 {} ""}
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_buffer $inst] && ![is_delay $inst]} {
            incr loads
            if {[lindex $best 3] eq ""} { lset best 3 "[$inst getName]/[[$iterm getMTerm] getName]" }
            continue
        }
        set below [output_net $inst]
        if {$below eq "NULL"} continue
        lassign [series $below] buffers delays masters last count
        incr loads $count
        if {[is_buffer $inst]} { incr buffers } else { incr delays }
        if {$buffers > [lindex $best 0] || ($buffers == [lindex $best 0] && $delays > [lindex $best 1])} {
            set best [list $buffers $delays [linsert $masters 0 [[$inst getMaster] getName]] $last]
        }
    }
    return [list {*}$best $loads]
}

# reset nets: the reset ports, and the outputs of each synchronizer and of the test_mode multiplexer behind it
# the synchronizers are found by the instance names that the RTL gives module reset_sync
# registers behind a synchronizer are passed over, because its scan chain continues into them
set reset_nets [dict create]
foreach port {rst_n reg_rst_n} { dict set reset_nets [[$block findBTerm $port] getNet] $port }
set synchronizers {}
foreach file [glob rtl/*.sv] {
    set source [open $file]
    foreach {match name} [regexp -all -inline {\mreset_sync\s+(\w+)\s*\(} [read $source]] { lappend synchronizers $name }
    close $source
}
if {![llength $synchronizers]} {
    puts "BUFFER SERIES FAIL: no instance of reset_sync in rtl/"
    exit 1
}
proc behind {net prefix} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match $prefix* [$inst getName]]} continue
        if {[is_buffer $inst] || [is_delay $inst]} {
            lappend found {*}[behind [output_net $inst] $prefix]
        } elseif {![string match *df* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock] && [output_net $inst] ne "NULL"} {
            lappend found [output_net $inst]
        }
    }
    return $found
}
foreach name $synchronizers {
    set registers 0
    foreach inst [$block getInsts] {
        if {![string match $name.* [$inst getName]] || [output_net $inst] eq "NULL"} continue
        incr registers
        dict set reset_nets [output_net $inst] $name
        foreach net [behind [output_net $inst] $name.] { dict set reset_nets $net $name }
    }
    if {!$registers} {
        puts "BUFFER SERIES FAIL: no cell of synchronizer $name"
        exit 1
    }
}
set control_ports [dict create]
foreach port {scan_en test_mode} { dict set control_ports [[$block findBTerm $port] getNet] $port }

# every net that no buffer drives, clock nets aside
set classes {reset control data}
foreach class $classes {
    set nets($class) 0
    set long($class) {}
    set longest($class) {0 0 {} "" 0 "" ""}
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $clock_nets $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set driver "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName] }
        }
    } elseif {[is_buffer $inst] || [is_delay $inst]} {
        continue
    }
    if {$driver eq ""} continue
    lassign [series $net] buffers delays masters last loads
    if {[dict exists $reset_nets $net]} {
        set class reset
    } elseif {[dict exists $control_ports $net] || $loads >= $broadcast} {
        set class control
    } else {
        set class data
    }
    incr nets($class)
    set entry [list $buffers $delays $masters $last $loads $driver [$net getName]]
    if {$buffers > $limit} { lappend long($class) $entry }
    if {$buffers > [lindex $longest($class) 0]} { set longest($class) $entry }
}

# nets over the limit, by class, longest first
proc masters_text {masters} {
    set text {}
    set previous ""
    set run 0
    foreach master [concat $masters END] {
        if {$master eq $previous} {
            incr run
            continue
        }
        if {$previous ne ""} { lappend text "$run x [string map {sg13g2_ {}} $previous]" }
        set previous $master
        set run 1
    }
    return [join $text ", "]
}
foreach class $classes {
    foreach entry [lsort -integer -decreasing -index 0 $long($class)] {
        lassign $entry buffers delays masters last loads driver name
        puts [format "SERIES %s %s buffers %d hold %d loads %d driver %s series %s to %s" $class $name $buffers $delays \
            $loads $driver [string map {" " ""} [masters_text $masters]] $last]
    }
}

puts [format "\n%-8s %8s %10s %8s  %s" class nets "over $limit" longest "driver, net and series of the longest"]
set status 0
foreach class $classes {
    lassign $longest($class) buffers delays masters last loads driver name
    puts [format "%-8s %8d %10d %8d  %s (net %s): %s to %s, %d hold cells, %d loads" $class $nets($class) \
        [llength $long($class)] $buffers $driver $name [masters_text $masters] $last $delays $loads]
    if {$class ne "data" && [llength $long($class)]} { set status 1 }
}
puts "(reset: the reset ports and the synchronizers [join $synchronizers {, }] with their test_mode multiplexers;"
puts " control: scan_en, test_mode and every other net that reaches at least $broadcast load pins)"
if {$status} {
    puts "BUFFER SERIES FAIL: a reset or control net passes more than $limit buffers in series"
    exit 1
}
puts "BUFFER SERIES PASS: no reset or control net passes more than $limit buffers in series"
