# check_macro_diodes on a routed block, as it stands or with one diode taken away
# MACRO_DIODES_ODB: the block; MACRO_DIODES_CASE: clean, or shared (one diode taken off a net that joins several
# SRAM inputs, so that the net's other diodes are still within reach of the pin that lost its own)
source $::env(PROJECT_ROOT)/flow/lib/macro_diodes.tcl
read_db $::env(MACRO_DIODES_ODB)
set case $::env(MACRO_DIODES_CASE)
if {$case eq "shared"} {
    set targets [macro_diode_targets]
    set assigned [macro_diode_assign $targets]
    set chosen ""
    foreach target $targets {
        lassign $target iterm kind
        if {$kind ne "macro"} continue
        set net [$iterm getNet]
        set pins 0
        set diodes {}
        foreach other [$net getITerms] {
            set master [[$other getInst] getMaster]
            if {[$master isBlock] && [$other isInputSignal]} { incr pins }
            if {[$master getName] eq $::macro_diode_master} { lappend diodes [$other getInst] }
        }
        if {$pins >= 2 && [llength $diodes] >= 2} { set chosen [list $net $diodes]; break }
    }
    if {$chosen eq ""} { error "macro diode cases: no net with two SRAM inputs and two diodes" }
    lassign $chosen net diodes
    set diode [lindex $diodes 0]
    puts "macro diode cases: [$diode getName] taken off [$net getName], which keeps [expr {[llength $diodes] - 1}] diodes"
    odb::dbInst_destroy $diode
} elseif {$case ne "clean"} {
    error "macro diode cases: unknown case $case"
}
check_macro_diodes $case
