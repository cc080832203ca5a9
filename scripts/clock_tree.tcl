proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set corner [setting CLOCK_TREE_CORNER slow]
set odb [setting CLOCK_TREE_ODB build/flow/results/ihp-sg13g2/memc/final/6_final.odb]
set spef [setting CLOCK_TREE_SPEF build/views/memc_$corner.spef]
set max_insertion [setting CLOCK_TREE_MAX_INSERTION_NS 2.7]
set max_gap [setting CLOCK_TREE_MAX_GAP_NS 0.2]

foreach file [list $odb $spef] {
    if {![file readable $file]} {
        puts "FAIL missing $file"
        exit 1
    }
}

# one corner's libraries, then the routed layout and its parasitics
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_suffix.lib
}
read_db $odb
set ::clock_tree_built 1
read_sdc constraints/memc_func.sdc
read_spef $spef

# clock sinks: register and macro clock pins, clock gates aside
set failures 0
set means {}
foreach clock {clk reg_clk} {
    set late {}
    set early {}
    set register_late {}
    set worst_pin ""
    set macro_worst 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *lgcp* $cell]} continue
        set arrival [get_property $pin arrival_max_rise]
        lappend late $arrival
        lappend early [get_property $pin arrival_min_rise]
        if {[string match RM_IHPSG13_* $cell]} {
            set macro_worst [expr {max($macro_worst, $arrival)}]
        } else {
            lappend register_late $arrival
        }
        if {$worst_pin eq "" || $arrival > [get_property $worst_pin arrival_max_rise]} { set worst_pin $pin }
    }
    if {![llength $register_late]} {
        puts "FAIL $corner $clock reaches no register"
        exit 1
    }
    set insertion [tcl::mathfunc::max {*}$late]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$late]}]
    set mean [expr {[tcl::mathop::+ {*}$register_late] / [llength $register_late]}]
    dict set means $clock $mean
    set ok [expr {$insertion <= $max_insertion}]
    if {!$ok} { incr failures }
    puts [format "%-4s %-5s %-7s sinks %5d  insertion %.3f ns (limit %.2f) at %s  earliest %.3f  mean %.3f  skew %.3f  macros %.3f ns" \
        [expr {$ok ? "ok" : "FAIL"}] $corner $clock [llength $late] $insertion $max_insertion [get_full_name $worst_pin] \
        [tcl::mathfunc::min {*}$early] $mean $skew $macro_worst]
}

# the two trees' mean insertion
set gap [expr {abs([dict get $means clk] - [dict get $means reg_clk])}]
set ok [expr {$gap <= $max_gap}]
if {!$ok} { incr failures }
puts [format "%-4s %-5s mean insertion clk %.3f ns, reg_clk %.3f ns, apart %.3f ns (limit %.2f)" \
    [expr {$ok ? "ok" : "FAIL"}] $corner [dict get $means clk] [dict get $means reg_clk] $gap $max_gap]

exit [expr {$failures ? 1 : 0}]
