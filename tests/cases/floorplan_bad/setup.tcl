# ============================================================================
# setup.tcl  Partition settings of the bad floorplan case
# ============================================================================

set utilization      0.52
set utilization_max  0.68
set macro_halo       2.0
set south_region_min 122.0
set max_layer        M7
set supply_layer     M6
