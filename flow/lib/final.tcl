# ============================================================================
# final.tcl  Fill, supplies and the final database and netlist
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/outputs.tcl

load_stage 5_2_route

filler_placement [get_lib_cells {FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L}]
global_connect
check_supplies

write_outputs 6_final
