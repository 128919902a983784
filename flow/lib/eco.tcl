# ============================================================================
# eco.tcl  Repair round on the routed database at both corners
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/outputs.tcl

# The routed stage is timed with its extracted parasitics at the slow and
# the fast corner together, so that hold buffers for the fast corner keep
# setup at the slow one.
read_views_corners {SS FF}
read_db $out/6_final.odb
barred_cells
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_checked_sdc $sdc_func
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
    read_spef -corner $corner $out/6_final.spef
}
report_setup_figures before_eco

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only new and resized cells move, because every other instance is locked
# around legalization.
remove_fillers
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Case analysis holds scan_en and scan_mode, so repair treats their nets as
# constants and leaves thousands of loads on one driver. They are repaired
# with the case analysis lifted, and it is set again for timing repair.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
repair_design
repair_timing -setup -setup_margin $setup_margin
# The routed database is timed with its own extraction, so hold is repaired
# to zero here. A margin of 10 ps took the partition's repair from 659 to
# 5,762 endpoints and past an hour on one thread.
repair_timing -hold -hold_margin 0
detailed_placement
global_route -end_incremental

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
flow_figure eco_router_violations $markers
if {$markers > 0} {
    write_db $out/7_eco_failed.odb
    error "the ECO route left $markers violations, listed in $reports/7_eco_drc.rpt"
}
filler_placement $fill_cells
global_connect
check_supplies

write_outputs 7_final
report_setup_figures after_eco
