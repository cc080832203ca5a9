# ahead of global routing: the flow's constraints again, and a diode at each SRAM pin
source $::env(PROJECT_ROOT)/flow/lib/constraints.tcl
source $::env(PROJECT_ROOT)/flow/lib/macro_diodes.tcl
puts "macro diodes: [place_macro_diodes] added before global route"
global_connect
check_macro_diodes "before global route"
