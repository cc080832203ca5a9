# clock wires on Metal4 and Metal5
# global routing keeps clock nets on those layers, so the tree is built and repaired against their resistance
set_wire_rc -clock -layer Metal4

# clock gates at the centre of their loads, each with a strong driver beside it
# sg13g2_slgcp_1 is the library's only gate with a test enable, and its single drive stage gave 1 ns of slew on a spread branch
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set driver_master [[ord::get_db] findMaster sg13g2_buf_16]
set gates 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach load [$gated_net getITerms] {
        if {![$load isOutputSignal]} { lappend loads $load }
    }
    if {![llength $loads]} continue

    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    $gate setLocation $x $y

    set name "[$gate getName]_drive"
    set driver [odb::dbInst_create $block $driver_master $name]
    set driven_net [odb::dbNet_create $block $name]
    $driven_net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $driven_net
    }
    [$driver findITerm A] connect $gated_net
    [$driver findITerm X] connect $driven_net
    $driver setLocation [expr {$x + round(10.0 * $dbu)}] $y
    $driver setPlacementStatus PLACED
    incr gates
}
puts "clock gates: $gates moved to their loads and given a sg13g2_buf_16 driver"

detailed_placement
global_connect
