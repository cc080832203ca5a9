# scan chains stitched by placement: seven on clk, one on reg_clk
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets that carry a reset port, through its port buffer
set reset_nets {}
foreach port {rst_n reg_rst_n} {
    set net [[$block findBTerm $port] getNet]
    lappend reset_nets $net
    foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
            lappend reset_nets [[[$load getInst] findITerm X] getNet]
        }
    }
}

# flop output, with a net of its own where it drives nothing
proc output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# a buffer of its own at a scan port, at the core's edge beside the pin, so that no port meets a flip-flop or logic
proc port_buffer {port input_net} {
    set block [ord::get_db_block]
    set name "[string map {[ _ ] {}} [$port getName]]_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    set pin [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

set chain 0
foreach {clock count} {clk 7 reg_clk 1} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
    }

    # vertical strips of equal count, each walked in 20 um bands, alternately east and west
    set by_x [lsort -integer -index 1 [lmap inst $flops { concat $inst [$inst getLocation] }]]
    set size [expr {int(ceil(double([llength $by_x]) / $count))}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set members [lrange $by_x [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        set band [expr {round(20.0 * $dbu)}]
        set keyed [lmap member $members {
            lassign $member inst x y
            set row [expr {$y / $band}]
            list $inst $row [expr {$row % 2 ? -$x : $x}]
        }]
        set ordered [lmap member [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $member 0 }]

        # a chain must not end on a synchronizer's first stage
        set last [lindex $ordered end]
        if {[[$last findITerm D] getNet] in $reset_nets} {
            set ordered [concat [lrange $ordered 0 end-2] [list $last [lindex $ordered end-1]]]
        }

        # scan_in, flop to flop, scan_out
        set input [$block findBTerm "scan_in\[$chain\]"]
        set previous [$input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $input connect $previous
        }
        set previous [port_buffer $input $previous]
        foreach inst $ordered {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
        }
        set output [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$output getNet]
        foreach load [$tie_net getITerms] {
            if {[$load isOutputSignal]} {
                set driver [$load getInst]
            } else {
                $load connect $previous
            }
        }
        set previous [port_buffer $output $previous]
        $output connect $previous
        if {[info exists driver] && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tie_net
        }
        unset -nocomplain driver
        puts "scan: chain $chain on $clock, [llength $ordered] flops"
        incr chain
    }
}
