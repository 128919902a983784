# ============================================================================
# final.tcl  Fill, supplies and the final database and netlist
# ============================================================================

source flow/lib/stage.tcl

load_stage 5_2_route

filler_placement [get_lib_cells {FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L}]
global_connect
check_supplies

write_db      $out/6_final.odb
write_def     $out/6_final.def
write_verilog $out/6_final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/6_final.spef
