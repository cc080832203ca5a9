# usage: openroad -exit clock_loads.tcl, with DATABASE and SPEF set
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc constraints/memc_func.sdc
read_spef $::env(SPEF)

proc net_load {pin} {
    set report [sta::redirect_string_begin]
    report_net -digits 5 [get_full_name [get_nets -of_objects $pin]]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $report -> load]} {
        puts "FAIL no load on [get_full_name $pin]"
        exit 1
    }
    return $load
}

proc mean {values} {
    if {[llength $values] == 0} {
        puts "FAIL no values"
        exit 1
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# sink and gate slews
set sinks {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_sdfrbpq*"] {
    lappend sinks [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] slew_max]
}
set gates {}
set gate_loads {}
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
    lappend gates [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] slew_max]
    lappend gate_loads [net_load [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]]
}

# buffers of the gated branches: strong ones below the gates, leaf ones at the sinks
set strong {}
set leaf {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_*"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set flops 0
    foreach load $loads {
        if {[string match sg13g2_sdfrbpq* [get_property [get_cells -of_objects $load] ref_name]]
            && [get_property $load lib_pin_name] eq "CLK"} {
            incr flops
        }
    }
    set master [get_property $cell ref_name]
    if {$master eq "sg13g2_buf_8" && $flops > 0} {
        lappend leaf [net_load $output]
    } elseif {$master eq "sg13g2_buf_16" && $flops == 0} {
        set clock 0
        foreach load $loads {
            if {[get_property [get_cells -of_objects $load] ref_name] eq "sg13g2_buf_8"} { set clock 1 }
        }
        if {$clock} { lappend strong [net_load $output] }
    }
}

puts [format "CLOCK sink_slew %.4f gate_slew %.4f gate_load %.5f branch_load %.5f leaf_load %.5f sinks %d gates %d strong %d leaf %d" \
    [mean $sinks] [mean $gates] [mean $gate_loads] [mean $strong] [mean $leaf] \
    [llength $sinks] [llength $gates] [llength $strong] [llength $leaf]]
