read_db $::env(DATABASE)
write_verilog $::env(NETLIST)

# a cell that shares its name with a net makes the netlist illegal for simulators, so their copy gets a new name
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
        incr renamed
    }
}
puts "$renamed cells renamed for simulation"
write_verilog $::env(SIMULATION_NETLIST)
