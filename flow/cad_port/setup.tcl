# ============================================================================
# setup.tcl  Partition settings by flow stage
# ============================================================================

set design cad_port

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
set rtl_files          [lsort [exec python3 -c {import json; print(" ".join(json.load(open("designs/cad_port.json"))["files"]))}]]
set black_boxes        {}
set blocks             {}
set macros             {fakeregfile_64x64}
set block_macros       {}
set vts                {LVT RVT SLVT}
set clock_period       1000
set gate_min_flops     8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline was sized at RTL freeze: the height for 52% utilization in
# whole rows, and the width from the lane strips' 104 um up to where the
# top's south region (2 w_p + 14 - h_p) holds the banks and both bands.
set utilization        0.52
set die_width          111.564
set die_height         112.590
set south_region_min   122.0
set core_margin        1.08
set macro_halo         2.0
set macro_channel      12.0
set macro_base         10.0
set lane_strip_height  15.0
set lane_rx_cells      {capture_q capture_valid_q buffer_q write_bin_q write_gray_q overflow_toggle_q u_read_gray_sync u_rx_reset_sync}
set tap_distance       25
set supply_layer       M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 3 are the lanes and 4 to 7 the core, by the clock that each
# flop's clock pin traces back to.
set scan_chains        {l0_rx_clk {0} l1_rx_clk {1} l2_rx_clk {2} l3_rx_clk {3} core_clk {4 5 6 7}}
set scan_band          10
set scan_mux_cell      AO22x1_ASAP7_75t_L
set scan_inverter_cell INVx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# Branches and flops are balanced to the ungated flops' mean with SLVT
# buffers of about 18 ps each.
set delay_buffer       BUFx4_ASAP7_75t_SL
set branch_gap_min     10.0
set early_flop_margin  20.0
set late_leaf_margin   20.0

# ----------------------------------------------------------------------------
# Placement, routing and repair
# ----------------------------------------------------------------------------
set signal_layers      M2-M5
set clock_layers       M4-M5
set clock_wire_layer   M5
set max_layer          M5
# Routing-resource adjustment by layer. M2 and M3 carried most of the
# detailed router's first-pass violations in run r19, but taking them down
# to 0.50 and 0.40 moved wires onto M4 and M5, where the clock trees route:
# global routing of the same tree-stage database then put the core_clk
# flops at 188.4 to 297.4 ps at SS instead of 187.4 to 242.2 ps, the
# retire_clk branch's nets detouring, and the setup slack before repair
# went from -170.6 to -202.7 ps (run r21). Every layer keeps 0.25.
set route_adjustment   {M2 0.25 M3 0.25 M4 0.25 M5 0.25}
set place_density      0.62
set utilization_max    0.68
set setup_margin       0.0
# Hold is repaired at the slow and fast corners together on estimates. With
# a margin of 10 ps that took 7,728 buffers in the partition, and global
# routing was still removing overflow after 22 extra iterations; with none
# it took 1,854. Global routing and the ECO round keep a margin of their own.
set hold_margin        0.0
# From global routing on, hold is repaired with a margin. The global-route
# stage repaired at none in run r19, the routed extraction then read down
# to -6.0 ps, and the ECO round took 1,040 hold buffers at its 4 ps margin,
# which with their neighbours routed 18,731 nets again for over two hours
# and stopped on a pin without access point. With the margin at the global
# route, the buffers are placed before detailed routing. Sign-off's
# extraction read -0.18 ps on two scan inputs at a routed margin of 3 ps
# (run r17); hold inside a partition reads a few ps worse in flat timing of
# the whole die than alone; and 6 ps took 3,100 hold buffers in the ECO
# round (run r18). The partition keeps 4 ps.
set routed_hold_margin 4.0
set sdc_func           constraints/cad_port/func.sdc
set sdc_shift          constraints/cad_port/shift.sdc
