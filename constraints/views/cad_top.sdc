# ============================================================================
# cad_top.sdc  Constraints of the top's hand-off timing views: both modes
# ============================================================================
# The chip reads one view a corner in both of its modes. In functional mode
# the top's flops take core_clk, apb_clk and the lane clocks, and in shift
# the root muxes and the partitions' lane clock muxes give every flop
# scan_clk, so the view carries arcs to each of those clock pins and to the
# scan_clk pin. The partitions' views hold both modes in the same way.

source constraints/cad_top/func.sdc

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------
# scan_mode is left free so that both inputs of every clock mux pass, and
# scan_clk, held low at the partitions in the functional constraints,
# becomes a clock. scan_en is left free too, as in the partitions' views,
# so that the scan leg of each scan mux passes.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins u_port*/scan_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold   10 [get_clocks scan_clk]

# scan_clk and the functional clocks meet only at the muxes that choose
# between them, and never run together in one mode.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
    -group [get_clocks "core_clk apb_clk $lane_clocks"]
