# after the repairs at global route, which may move SRAM pins onto new nets: their missing diodes, routed incrementally
source $::env(PROJECT_ROOT)/flow/lib/macro_diodes.tcl
global_route -start_incremental
set added [place_macro_diodes]
puts "macro diodes: $added added after the repairs at global route"
global_connect
global_route -end_incremental
check_macro_diodes "after global route"
