# routed database with every net named apart from the instances
# the tree's hooks gave each new buffer and its output net one name, which a Verilog netlist does not allow
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "names: $renamed nets renamed apart from instances"

write_db $::env(NAMES_OUTPUT)
exec cp $::env(RESULTS_DIR)/5_route.sdc [file rootname $::env(NAMES_OUTPUT)].sdc
