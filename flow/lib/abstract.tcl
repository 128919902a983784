# ============================================================================
# abstract.tcl  Partition abstract for the top's floorplan
# ============================================================================

source flow/lib/stage.tcl

read_views SS
read_db $out/2_floorplan.odb

# The top joins the partition's M6 supply pins from M7, and no top wire may
# cross the partition on the layers that it uses.
write_abstract_lef -bloat_occupied_layers $out/$design.lef
