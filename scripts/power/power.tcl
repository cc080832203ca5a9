# usage: openroad -exit power.tcl, with DATABASE, ACTIVITY and SCOPE set, and SPEF set to a file or to "none"
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(DATABASE)

# a database with a clock tree has propagated clocks
set block [ord::get_db_block]
set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match *clkbuf* [[$inst getMaster] getName]]} { incr clock_buffers }
}
set ::clock_tree_built [expr {$clock_buffers > 0}]
read_sdc constraints/memc_func.sdc

# parasitics
if {$::env(SPEF) eq "none"} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    read_spef $::env(SPEF)
    set parasitics "extracted"
}

read_saif -scope $::env(SCOPE) $::env(ACTIVITY)

# the figure stands only on simulated activity
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set annotated 0
set unannotated 0
regexp {saif\s+(\d+)} $annotation -> annotated
regexp {unannotated\s+(\d+)} $annotation -> unannotated
set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
puts [format "ANNOTATED %d of %d pins, %.1f%%" $annotated [expr {$annotated + $unannotated}] $share]
if {$share < 95.0} {
    puts "FAIL activity annotates less than 95% of the pins"
    exit 1
}

# totals, then sequential, combinational, clock, macro and pad; each internal, switching, leakage, total
array set no_keys {}
set result [sta::design_power [sta::parse_scene no_keys]]
lassign [lrange $result 0 3] internal switching leakage total
set macro [lindex $result 19]
set cells [expr {$total - $macro}]
set clock [lindex $result 15]
set sequential [lindex $result 7]
set combinational [lindex $result 11]
report_power
puts [format "POWER cells %.4f mW  total %.4f  macros %.4f  sequential %.4f  combinational %.4f  clock %.4f  leakage %.4f  (%s, %d clock buffers)" \
    [expr {$cells * 1e3}] [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {$sequential * 1e3}] \
    [expr {$combinational * 1e3}] [expr {$clock * 1e3}] [expr {$leakage * 1e3}] $parasitics $clock_buffers]
