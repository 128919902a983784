# ============================================================================
# final.tcl  Fill, supplies and the final database and netlist
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/outputs.tcl

load_stage 5_2_route

filler_placement $fill_cells
global_connect
check_supplies

write_outputs 6_final
