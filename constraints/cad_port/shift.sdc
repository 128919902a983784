# ============================================================================
# shift.sdc  Partition constraints in scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# In shift the top's root mux drives scan_clk onto core_clk, so both pins
# carry the one test clock. The lane muxes select the scan_clk pin.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold   10 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift holds both test controls high: the clock muxes select scan_clk, the
# clock gates pass, and every asynchronous clear is held inactive.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
source constraints/common/environment.sdc

# The register files have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Every pin counts against scan_clk. The top gives its own pins 3000 ps, and
# the scan and lane pins cross the top without a register, so the partition
# allows another 500 ps for the top's wiring on every pin.
source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival scan_clk]

set shift_inputs [get_ports {
    l*_rx_rst_n l*_rx_block l*_rx_valid
    core_rst_n
    req_credit
    ret_valid ret_tag ret_data ret_err
    tgt_credit
    reg_valid reg_write reg_addr reg_wdata
    scan_in
}]
set shift_outputs [get_ports {
    req_valid req_addr req_tag
    tgt_data tgt_be tgt_valid
    reg_rdata reg_ready
    scan_out
}]

set_input_delay  {*}$shift_outside -max 3500 $shift_inputs
set_input_delay  {*}$shift_outside -min    0 $shift_inputs
set_output_delay {*}$shift_outside -max 3500 $shift_outputs
set_output_delay {*}$shift_outside -min    0 $shift_outputs
