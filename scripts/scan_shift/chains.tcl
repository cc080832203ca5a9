# usage: openroad -exit chains.tcl, with DATABASE, NETLIST and CHAINS set in the environment
read_db $::env(DATABASE)
set block [ord::get_db_block]

# a cell that shares its name with a net makes the netlist illegal for simulators, so the copy gets a new name
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
        incr renamed
    }
}
puts "$renamed cells renamed"
write_verilog $::env(NETLIST)
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

set bterm_type [[$block findBTerm clk] getObjectType]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return NULL
}

# clock port of a flop, through buffers, inverters and clock gates
# clock nets have thousands of pins, so each net's answer is kept
set clock_ports [dict create]
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    set path {}
    set port none
    while {$net ne "NULL"} {
        if {[dict exists $::clock_ports $net]} {
            set port [dict get $::clock_ports $net]
            break
        }
        lappend path $net
        set source [driver $net]
        if {$source eq "NULL"} break
        if {[$source getObjectType] == $::bterm_type} {
            set port [$source getName]
            break
        }
        set cell [$source getInst]
        switch -glob [[$cell getMaster] getName] {
            sg13g2_buf_* - sg13g2_dlygate* - sg13g2_inv_* { set net [[$cell findITerm A] getNet] }
            sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$cell findITerm CLK] getNet] }
            default {
                set port "[[$cell getMaster] getName] [$cell getName]"
                break
            }
        }
    }
    foreach net $path { dict set ::clock_ports $net $port }
    return $port
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}

# each chain, walked back from its scan output
set seen [dict create]
set channel [open $::env(CHAINS) w]
set total 0
for {set chain 0} {$chain < 8} {incr chain} {
    set output [$block findBTerm "scan_out\[$chain\]"]
    set net [$output getNet]
    set flops {}
    set inversions 0
    set buffers 0
    set start none
    while {$net ne "NULL"} {
        set source [driver $net]
        if {$source eq "NULL"} {
            fail "chain $chain: net [$net getName] has no driver"
            break
        }
        if {[$source getObjectType] == $::bterm_type} {
            set start [$source getName]
            break
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_sdf* {
                if {[$source getMTerm] ne [[$inst getMaster] findMTerm Q]} {
                    fail "chain $chain: [$inst getName] joins from [[$source getMTerm] getName]"
                    break
                }
                if {[dict exists $seen [$inst getName]]} {
                    fail "chain $chain: [$inst getName] is already in chain [dict get $seen [$inst getName]]"
                    break
                }
                dict set seen [$inst getName] $chain
                lappend flops $inst
                set net [[$inst findITerm SCD] getNet]
            }
            sg13g2_buf_* - sg13g2_dlygate* {
                incr buffers
                set net [[$inst findITerm A] getNet]
            }
            sg13g2_inv_* {
                incr inversions
                incr buffers
                set net [[$inst findITerm A] getNet]
            }
            default {
                fail "chain $chain: [$inst getName] ($master) lies in the chain"
                break
            }
        }
    }
    if {$start ne "scan_in\[$chain\]"} { fail "chain $chain starts at $start" }

    set clocks [lsort -unique [lmap inst $flops { clock_port $inst }]]
    if {[llength $clocks] != 1} { fail "chain $chain has clocks $clocks" }
    set length [llength $flops]
    incr total $length
    puts [format "chain %d  %-8s %5d flops  %3d buffers and delays  %s" $chain [join $clocks ,] $length $buffers \
        [expr {$inversions % 2 ? "inverting" : "non-inverting"}]]
    puts $channel "$chain [join $clocks ,] $length [expr {$inversions % 2}]"
}
close $channel

if {$total != $scan_flops} { fail "$total flops in chains, $scan_flops scan flops in the netlist" }
puts "$total of $scan_flops scan flops in chains"
exit [expr {$failures > 0}]
