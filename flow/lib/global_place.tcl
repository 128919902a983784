# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/scan.tcl

load_stage 2_floorplan
read_checked_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
scan_stitch

estimate_parasitics -placement
check_constrained $reports/3_1_gpl_check_setup.txt
report_setup_figures gpl

write_db $out/3_1_gpl.odb
