# ============================================================================
# global_route.tcl  Global routing and routed-estimate timing
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/corners.tcl

load_stage_corners 4_cts {SS FF}
set ::clock_tree_built 1
read_checked_sdc $sdc_func
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
dict for {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/5_1_grt_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------
# Routed nets are longer than the placement estimate, so slew, capacitance
# and setup are repaired again and the changed nets are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization [expr {100 * $utilization_max}]
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion_eco.rpt

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_setup_figures grt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/5_1_grt_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/5_1_grt_hold.txt

write_db $out/5_1_grt.odb
