# ============================================================================
# shift.sdc  Top constraints in scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold   10 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds both test controls high: the root muxes select scan_clk for
# core_clk and apb_clk, the clock gates pass, and every asynchronous clear is
# held inactive.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The partitions' clock muxes select scan_clk, so no flop takes a lane clock
# in shift and its level does not matter. The lane clock ports are held low
# because the partitions' timing views clock their lane logic from these
# pins, which would otherwise stand unclocked.
set_case_analysis 0 [get_ports p*_l*_rx_clk]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
source constraints/common/environment.sdc

# The cache banks and tag macros have only a typical view.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Every pin but the clocks counts against scan_clk with 3000 ps outside.
source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival scan_clk]

set shift_inputs [get_ports {
    p*_l*_rx_rst_n p*_l*_rx_block p*_l*_rx_valid
    p*_tgt_ready
    axi_arready axi_rid axi_rdata axi_rresp axi_rlast axi_rvalid
    apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
    core_rst_n
    scan_in
}]
set shift_outputs [get_ports {
    p*_tgt_data p*_tgt_be p*_tgt_valid
    axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arvalid axi_rready
    apb_prdata apb_pready apb_pslverr
    scan_out
}]

set_input_delay  {*}$shift_outside -max 3000 $shift_inputs
set_input_delay  {*}$shift_outside -min    0 $shift_inputs
set_output_delay {*}$shift_outside -max 3000 $shift_outputs
set_output_delay {*}$shift_outside -min    0 $shift_outputs

# ----------------------------------------------------------------------------
# Register handshake
# ----------------------------------------------------------------------------
# In shift every SDFH samples SI, so the functional D input of each capture
# flop of the handshake carries nothing. The APB and core flops take scan_clk
# through different root muxes and trees, whose insertion delays differ by
# several hundred ps, so the hold check on these D pins is removed. Setup
# keeps the whole scan period. The handshake's captures on the APB side (the
# acknowledge synchronizer and the answer registers) clear asynchronously
# and take D through a scan mux that scan_en turns to the scan input, so no
# functional path reaches them in shift and they need no exception. make
# own-scan-exceptions proves that every pin below is the D pin of an SDFH
# whose SE is scan_en.
set request_sync [get_pins u_regs.u_req_sync.stage1_q*/D]
set_false_path -hold -from [get_cells u_regs.req_q*] -to $request_sync

set held_access [get_cells {u_regs.hold_addr* u_regs.hold_write* u_regs.hold_wdata*}]
set access_capture [get_pins {u_regs.access_addr*/D u_regs.access_write*/D u_regs.access_wdata*/D}]
# Held access into the core side, as above
set_false_path -hold -from $held_access -to $access_capture

# ----------------------------------------------------------------------------
# AXI read data
# ----------------------------------------------------------------------------
# In shift the AXI read data carries nothing that a flop keeps: read flat,
# every timing endpoint that it reaches is the D pin of an SDFH of the miss
# table, which scan_en deselects. Its hold check against the shift budget,
# which counts from the top's mean scan_clk arrival, missed by 9.2 ps at FF
# at u_miss.rin_data[83] (run r27), where the delay that would mend it costs
# the functional setup of the same inputs: the hold repair of a trial round
# on run r27's top put 303 cells on these and the APB paths and took the
# functional worst setup to -15.9 ps (run r28). Its paths are false in
# shift, setup and hold: sign-off's constraint check reads a port whose hold
# alone is cut as an asynchronous input without a bound. make
# own-scan-exceptions proves the endpoints of its whole fanout cone.
set_false_path -from [get_ports axi_rdata]

# ----------------------------------------------------------------------------
# Lane data
# ----------------------------------------------------------------------------
# The lane data inputs carry nothing that a flop keeps in shift, as the AXI
# read data above: read flat, every endpoint of their cones is the D pin of
# an SDFH or the functional leg of a scan mux. Their hold check at the lane
# capture flops, which take scan_clk through the partitions' scan_clk pins
# and lane clock muxes, missed by 171.3 ps at SS read flat (run r27). The
# partitions' views hold both modes, so the hierarchical reading has these
# paths too. They are false in shift, setup and hold, for the reason given
# for the AXI read data; make own-scan-exceptions proves the endpoints of
# their whole fanout cone.
set_false_path -from [get_ports {p*_l*_rx_block p*_l*_rx_valid}]

# ----------------------------------------------------------------------------
# Lane crossings, flat
# ----------------------------------------------------------------------------
# Read flat, the lane flops take scan_clk through the partition's scan_clk
# pin and the core flops through the top's core_clk trunk, several hundred ps
# apart. Their crossings also end at SDFH D pins and get the same hold
# exception. The cells exist only when the partitions are read as netlists.
# The lane side's read pointer synchronizers are left out, because their D
# pins carry the scan mux.
if {[llength [get_cells -quiet u_port0/u_lane0.*]]} {
    set lanes u_port*/u_lane*

    set write_pointer [get_cells "$lanes.write_gray_q* $lanes.write_bin_q*"]
    set write_gray_sync [get_pins $lanes.u_write_gray_sync.stage1_q*/D]
    # Write pointer into the core side, as above
    set_false_path -hold -from $write_pointer -to $write_gray_sync

    set buffer_entries [get_cells $lanes.buffer_q*]
    set read_capture [get_pins $lanes.read_data_q*/D]
    # Buffer data through the read mux, as above
    set_false_path -hold -from $buffer_entries -to $read_capture

    set overflow_toggle [get_cells $lanes.overflow_toggle_q*]
    set overflow_sync [get_pins $lanes.u_overflow_sync.stage1_q*/D]
    # Overflow toggle, as above
    set_false_path -hold -from $overflow_toggle -to $overflow_sync

    set lane_reset_out [get_cells $lanes.u_rx_reset_sync.stage2_q*]
    set lane_reset_sync [get_pins $lanes.u_lane_reset_sync.stage1_q*/D]
    # Synchronized lane reset into the core side, as above
    set_false_path -hold -from $lane_reset_out -to $lane_reset_sync
}
