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
