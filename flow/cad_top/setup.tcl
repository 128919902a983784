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
# The two ways of a tag copy stand one on the other with a gap: abutted, the
# upper way's lowest pin lay within M4 spacing of the lower way's
# obstruction, and detailed routing kept those 2 violations (run r17).
set tag_stack_gap      1.08
set core_margin        1.08
set macro_halo         2.0
set tap_distance       25

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The trunk and H-tree take three times the minimum width, since the deck
# bars even multiples, and twice the spacing. The H-tree runs along the
# band, htree_drop below the partitions. Every clock cell is SLVT, as in the
# partition, to keep the insertion short.
set root_site          {2.0 2.0}
set trunk_repeat       120.0
set trunk_buffer       BUFx12f_ASAP7_75t_SL
set trunk_width        {M4 0.072 M5 0.072 M6 0.096 M7 0.096}
set trunk_spacing      {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set trunk_wire_layer   M7
set htree_drop         6.0

# The last stage of each partition's reset pipeline stands this far below
# the partition's core_rst_n pin (floorplan.tcl).
set reset_stage_drop   4.0
set tree_buffers       {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set free_bin           15.0
set free_buffer        BUFx8_ASAP7_75t_SL
set delay_buffer       BUFx4_ASAP7_75t_SL
set delay_buffers_max  12
# Delay buffers at most between the APB root mux and its tree (clock.tcl).
set apb_delay_buffers_max 40
set branch_gap_min     10.0
set branch_share       0.9
set early_flop_margin  20.0
set late_leaf_margin   20.0
set clock_gate         ICGx3_ASAP7_75t_SL
set clock_gate_and     AND2x2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The partitions carry chains 0 to 31, eight each. The top's own are 32 to
# 34 in the core domain and 35 on the APB clock.
set scan_chains        {core_clk {32 33 34} apb_clk {35}}
set scan_band          10
set scan_mux_cell      AO22x1_ASAP7_75t_L
set scan_inverter_cell INVx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Placement, routing and repair
# ----------------------------------------------------------------------------
# The global router gives the clock layers to every clock net that drives
# no register, that is the trunk, the H-tree and the inner nets of the
# region and gated trees; nets into registers route as signals. With the
# tree builder's double spacing on 634 root nets, M6 and M7 alone left
# overflow in the bank row's middle after 37 congestion iterations
# (75 min, run r17), and M4 to M7 was used. On M4 to M7 the detailed
# router laid the trunk on M3 to M5 (117 um of one segment on M3), whose
# stages then took 52 to 81 ps each at SS against 37 to 53 ps on the M7
# estimate that balanced the tree. On the worst path a west-region flop's
# clock came at 606.5 ps and an east-region flop's at 493.1 ps, and setup
# missed by 73.2 ps (run r27). With only the trunk's own rule left, M6 and
# M7 routed globally without overflow in under 3 minutes (run r27).
set signal_layers      M2-M7
set clock_layers       M6-M7
set clock_wire_layer   M7
set max_layer          M7
# Every layer keeps 0.15. Taking M2 and M3 down, where most first-pass
# detailed-route violations were (16,347 of 29,518 in run r19), moved
# signal wires onto the clock layers in the partition and made its clock
# tree 55 ps later at global route (run r21).
set route_adjustment   {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
set place_density      0.60
set utilization_max    0.68
set supply_layer       M9
set setup_margin       0.0
# Hold is repaired at the slow and fast corners together on estimates. With
# a margin of 10 ps that took 7,728 buffers in the partition, and global
# routing was still removing overflow after 22 extra iterations; with none
# it took 1,854. Global routing and the ECO round keep a margin of their own.
set hold_margin        0.0
# From global routing on, hold is repaired with a margin, so that hold
# buffers are placed before detailed routing. The top keeps 2 ps against
# the difference between the flow's extraction and sign-off's.
set routed_hold_margin 2.0
set sdc_func           constraints/cad_top/func.sdc
set sdc_shift          constraints/cad_top/shift.sdc
