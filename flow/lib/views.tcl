# one hand-off view a session, so that no corner's timing leaks into another's
set view $::env(VIEW)
set odb $::env(FINAL_ODB)
set out $::env(VIEWS_DIR)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "typ"}]
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_suffix.lib
}
read_db $odb

switch $view {
    lef {
        # no pin lies on the north edge, so the occupied layers alone stop at the core there and leave a strip open
        set block [ord::get_db_block]
        set die [$block getDieArea]
        foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
                [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        }
        write_abstract_lef -bloat_occupied_layers $out/memc.lef
    }
    spef {
        # the kit's extraction rules are nominal, so the slow and fast views scale capacitance by the spread of its other rule sets
        set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
        adjust_rc -cc_factor $scale -gndc_factor $scale
        # the writer stamps the date into the header, which is left empty so that a rebuild repeats the file exactly
        write_spef $out/memc_$corner.spef.dated
        exec sed {1,10s/^\*DATE .*$/*DATE ""/} $out/memc_$corner.spef.dated >$out/memc_$corner.spef
        file delete $out/memc_$corner.spef.dated
    }
    lib {
        # the constraints are read without their driving cells, because write_timing_model adds a driver's delay
        # to every arc from its input, the clocks' insertion delay included
        rename set_driving_cell sdc_set_driving_cell
        proc set_driving_cell {args} {}
        set ::clock_tree_built 1
        read_sdc constraints/memc_func.sdc
        rename set_driving_cell {}
        rename sdc_set_driving_cell set_driving_cell
        read_spef $out/memc_$corner.spef
        write_timing_model -library_name memc_$corner -cell_name memc $out/memc_$corner.lib
    }
    sdc {
        set mode $::env(VIEW_MODE)
        set ::clock_tree_built 1
        read_sdc constraints/memc_$mode.sdc
        read_spef $out/memc_$corner.spef
        write_sdc -no_timestamp $out/memc_$mode.sdc
    }
}
