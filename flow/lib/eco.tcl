# ============================================================================
# eco.tcl  Repair round on a routed database
# ============================================================================

# Reads the routed stage with sign-off's extraction, repairs setup and then
# hold, and routes the changed nets again. Only new and resized cells move,
# because every other instance is locked around legalization.
proc eco_round {stage} {
    global design out reports sdc_func setup_margin hold_margin signal_layers clock_layers

    load_stage $stage
    set ::clock_tree_built 1
    read_checked_sdc $sdc_func
    set_propagated_clock [all_clocks]
    read_spef build/signoff/$design/parasitics/SS.spef

    remove_fillers
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental

    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set_routing_layers -signal $signal_layers -clock $clock_layers
    detailed_route -output_drc $reports/7_eco_drc.rpt
    filler_placement [get_lib_cells {FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L}]
    global_connect
    check_supplies

    report_setup_figures eco
    write_db $out/7_eco.odb
}
