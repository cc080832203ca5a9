source $::env(SCRIPTS_DIR)/synth.tcl

# unit names on every cell
# the writer gives a cell without a public name a bare number, so each unit's cells are named before flattening
foreach module [split [string trim [tee -q -s result.string select -list-mod A:keep_hierarchy]] "\n"] {
    yosys rename -enumerate -pattern cell_% $module/c:\$*
}
setattr -mod -unset keep_hierarchy
flatten -noscopeinfo
opt_clean
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
