# ============================================================================
# views.tcl  One-corner timing view of a hardened block
# ============================================================================

source flow/lib/stage.tcl

# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(CORNER)
read_views $corner
read_db $out/7_final.odb
barred_cells

set ::clock_tree_built 1
read_checked_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $out/7_final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
