# ============================================================================
# cad_port.sdc  Constraints of the partition's final timing views: both modes
# ============================================================================
# The top reads one view a corner in both of its modes. In functional mode
# the lane flops take their lane clock pins, and in shift the lane clock
# muxes give them the scan_clk pin, so the view carries arcs to both. Read
# from the functional constraints alone, the view timed the lane chains'
# scan pins only against the lane clock pins, which the top's shift mode
# holds low, and left 16 scan outputs unconstrained and 12 scan inputs cut
# in shift at the top (run r27).

source constraints/cad_port/func.sdc

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------
# scan_mode is left free so that both inputs of every lane clock mux pass,
# and scan_en so that both legs of the scan mux in front of each
# asynchronously cleared flop pass. Held low, scan_en made that mux's scan
# leg constant, and the views carried no arc at all at scan_in[3], whose
# chain starts at such a flop (u_lane3.u_read_gray_sync.stage1_q[0]): the
# top's repairs and sign-off never timed the path into it, and read flat
# it missed shift hold by 45.4 ps at FF (run r35, the layout of run r34
# rebuilt). A clock gate whose test enable is free passes the clock; held
# high, it would pass no rising edge in the timer. In shift the core_clk
# pin carries scan_clk from the top's root mux, so the core side's arcs
# need no second clock.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold   10 [get_clocks scan_clk]

# scan_clk and each lane clock meet only at the muxes that choose one of
# them, and scan_clk and core_clk never run together in one mode.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
    -group [get_clocks "core_clk $lane_clocks"]
