source $::env(PROJECT_ROOT)/flow/lib/pin_rows.tcl
source $::env(PROJECT_ROOT)/flow/lib/chains.tcl
source $::env(PROJECT_ROOT)/flow/lib/ties.tcl
