# scan flops in place of every flop
# this runs before the power grid, because scan_replace stops on a database that has one
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# scan enable from its port
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    $pin connect $enable
    incr replaced
}
puts "scan: $replaced scan flops on scan_en"
