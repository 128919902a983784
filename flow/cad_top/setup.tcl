# ============================================================================
# setup.tcl  Top settings by flow stage
# ============================================================================

set design cad_top

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set rtl_files          [lsort [glob rtl/*.sv]]
set black_boxes        {cad_port}
set blocks             {cad_port}
set macros             {fakeram_256x128 fakeram7_256x32}
set block_macros       {fakeregfile_64x64}
set vts                {LVT RVT SLVT}
set clock_period       1000
set gate_min_flops     8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die follows from the partition: W = 4 w_p + 3 x 8 + 2 x 4 and H = W / 2.
set partition_top_gap  2.0
set partition_channel  8.0
set partition_edge     4.0
set band_height        20.0
set bank_channel       12.0
set bank_pair_gap      4.0
set tag_gap            6.0
set core_margin        1.08
set macro_halo         2.0
set tap_distance       25

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set trunk_repeat       120.0

# ----------------------------------------------------------------------------
# Placement, routing and repair
# ----------------------------------------------------------------------------
set signal_layers      M2-M7
set clock_layers       M4-M7
set max_layer          M7
set supply_layer       M9
set setup_margin       0.0
set hold_margin        10.0
set sdc_func           constraints/cad_top/func.sdc
set sdc_shift          constraints/cad_top/shift.sdc
