# supply feed points for sign-off's IR-drop analysis, printed as the [power] sources of signoff/memc.toml
# the chip's TopMetal2 straps run east-west at a 150 um pitch for each net, VDD 75 um off VSS, and feed the block
# where they cross its TopMetal1 straps
read_db [expr {[info exists ::env(FEED_ODB)] ? $::env(FEED_ODB) : "build/flow/results/ihp-sg13g2/memc/base/2_floorplan.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
foreach net {VDD VSS} first {75.0 150.0} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            for {set y [expr {$core_bottom + $first}]} {$y < double([$wire yMax]) / $dbu} {set y [expr {$y + 150.0}]} {
                if {$y > double([$wire yMin]) / $dbu} { lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y] }
            }
        }
    }
    if {![llength $points]} {
        puts stderr "feed points: no TopMetal1 strap on $net"
        exit 1
    }
    puts "sources.$net = \["
    foreach point [lsort -dictionary $points] { puts "    $point," }
    puts "\]"
}
