proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set odb [setting SCAN_ENABLE_ODB build/flow/results/ihp-sg13g2/memc/final/6_final.odb]
set spef [setting SCAN_ENABLE_SPEF build/views/memc_slow.spef]
set period [setting SCAN_ENABLE_PERIOD_NS 40.0]

foreach file [list $odb $spef] {
    if {![file readable $file]} {
        puts "FAIL missing $file"
        exit 1
    }
}

# slow corner, routed layout and its parasitics
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $odb
set ::clock_tree_built 1
read_sdc constraints/memc_shift.sdc

# The tester changes scan_en while both clocks are stopped, and the next rising edge follows it by one shift
# period at the least. scan_en is launched here as a clk input at zero delay and captured one period later, with
# test_mode free so that the change also reaches the clock gates' test enables through their OR gate.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
if {$period != 40.0} {
    create_clock -name clk -period $period [get_ports clk]
    create_clock -name reg_clk -period $period [get_ports reg_clk]
    set_propagated_clock [all_clocks]
}
set_input_delay 0.0 -clock clk [get_ports scan_en]
read_spef $spef

# every scan enable of a flip-flop and every test enable of a clock gate
set counts [dict create register 0 gate 0]
set failures 0
set latest -1.0
set latest_pin ""
set worst_slack 1e9
set worst_pin ""
foreach pin [get_pins -hierarchical */SCE] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_sdf* $cell]} {
        dict incr counts register
    } elseif {[string match sg13g2_slgcp* $cell]} {
        dict incr counts gate
    } else {
        puts "FAIL [get_full_name $pin]: unexpected cell $cell"
        incr failures
        continue
    }
    set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $arrival] || $arrival < 0.0 || $arrival > 1e6 || ![string is double -strict $slack] || abs($slack) > 1e6} {
        puts "FAIL [get_full_name $pin]: not reached from scan_en (arrival $arrival, slack $slack)"
        incr failures
        continue
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst_pin [get_full_name $pin]
    }
}

if {[dict get $counts register] == 0 || [dict get $counts gate] == 0} {
    puts "FAIL no scan enable found: [dict get $counts register] flip-flops, [dict get $counts gate] clock gates"
    exit 1
}
puts [format "scan_en reaches %d flip-flop and %d clock-gate enables" [dict get $counts register] [dict get $counts gate]]
if {$latest_pin ne ""} {
    puts [format "latest arrival at slow: %.3f ns after the port, at %s" $latest $latest_pin]
    puts [format "worst setup slack, next rising edge %.1f ns after the change: %.3f ns at %s" $period $worst_slack $worst_pin]
    report_checks -path_delay max -through [get_pins $worst_pin] -format full_clock_expanded -digits 3
}
if {$worst_slack < 0.0} {
    puts "FAIL scan_en arrives too late for a change one shift period ($period ns) ahead of the next rising edge"
    incr failures
}
if {$failures} {
    puts "FAIL scan-enable: $failures failures"
    exit 1
}
puts "PASS scan-enable"
