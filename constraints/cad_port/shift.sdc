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

# ----------------------------------------------------------------------------
# Lane crossings
# ----------------------------------------------------------------------------
# In shift every SDFH samples SI, so the functional D input of each flop
# that captures a lane crossing in the core carries nothing. The lane flops
# take scan_clk through the lane clock muxes and trees, the core flops
# through the core_clk tree, so the two sides' insertion delays differ, and
# the hold check on these D pins is removed from the lane side. Setup keeps
# the whole scan period. make own-scan-exceptions proves that every pin
# below is the D pin of an SDFH whose SE is scan_en. The lane side's read
# pointer synchronizers are left out, because their D pins carry the scan
# mux, and so is the lane reset into the core side, because no timed path
# from the lane side reaches its D pins. The top's shift constraints give
# the same crossings the same exception when the partitions are read flat.
set write_pointer [get_cells {u_lane*.write_gray_q* u_lane*.write_bin_q*}]
set write_gray_sync [get_pins u_lane*.u_write_gray_sync.stage1_q*/D]
set_false_path -hold -from $write_pointer -to $write_gray_sync

set buffer_entries [get_cells u_lane*.buffer_q*]
set read_capture [get_pins u_lane*.read_data_q*/D]
# Buffer data through the read mux, as above
set_false_path -hold -from $buffer_entries -to $read_capture

set overflow_toggle [get_cells u_lane*.overflow_toggle_q*]
set overflow_sync [get_pins u_lane*.u_overflow_sync.stage1_q*/D]
# Overflow toggle, as above
set_false_path -hold -from $overflow_toggle -to $overflow_sync
