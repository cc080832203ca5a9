# register rows at the SRAM pin edges
# a flip-flop that drives one macro input alone, or captures one macro output, stands just outside the halo facing
# its pin, so that only a short wire lies between the register and the macro; legalization then spreads each row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set row_offset [expr {[[$macro getHalo] yMin] + round(2.0 * $dbu)}]
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set registers {}
        set macro_pins 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                incr macro_pins
            } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {Q D}} {
                lappend registers $inst
            }
        }
        if {$macro_pins != 1 || [llength $registers] != 1} continue
        set pin_box [$pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
            set y [expr {[$box yMin] - $row_offset - [[[lindex $registers 0] getMaster] getHeight]}]
        } else {
            set y [expr {[$box yMax] + $row_offset}]
        }
        [lindex $registers 0] setLocation $x $y
        incr moved
    }
}
puts "pin rows: $moved registers at the SRAM pin edges"
