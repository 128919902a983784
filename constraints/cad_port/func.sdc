# ============================================================================
# func.sdc  Partition constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The core_clk pin already carries the top's root mux, so the partition has
# no mux of its own for it.
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# 390.625 MHz at +100 ppm
set lane_clocks {}
foreach lane {0 1 2 3} {
    create_clock -name l${lane}_rx_clk -period 2559.7 [get_ports l${lane}_rx_clk]
    lappend lane_clocks l${lane}_rx_clk
}
set_clock_uncertainty -setup 80 [get_clocks $lane_clocks]
set_clock_uncertainty -hold  10 [get_clocks $lane_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds both test controls low, which selects the lane clocks
# at their muxes and keeps every test enable of the clock gates off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
source constraints/common/environment.sdc

# The register files have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Core interfaces
# ----------------------------------------------------------------------------
# Every request, return, target and register signal is registered on both
# sides of the boundary, so the cycle is shared with the top:
#
#   period                                1000 ps
#   setup uncertainty                      -30
#   skew between top and partition sinks   -40
#   left for both sides                    930, about 465 each
#
# The partition budget is 500 ps on each side of its pins, which is the top's
# 465 ps plus the 40 ps of skew that the top's flop may take, rounded down.
# The partition keeps 1000 - 500 - 30 = 470 ps from pin to register and from
# register to pin. For hold, the top's fastest clock-to-output (about 25 ps at
# FF) covers half of the 40 ps skew, so inputs may change at 0 ps, and outputs
# must hold 20 ps after the edge to cover the other half.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set core_inputs [get_ports {
    req_credit
    ret_valid ret_tag ret_data ret_err
    tgt_credit
    reg_valid reg_write reg_addr reg_wdata
}]
set core_outputs [get_ports {
    req_valid req_addr req_tag
    tgt_data tgt_be tgt_valid
    reg_rdata reg_ready
}]

set_input_delay  {*}$core_outside -max 500 $core_inputs
set_input_delay  {*}$core_outside -min   0 $core_inputs
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min -20 $core_outputs

# The top's last reset pipeline stage is placed at each partition's core_rst_n
# pin, so the top needs only its clock-to-output and a short wire, 200 ps.
# The partition keeps 770 ps for the reset's fan-out to every core flop.
set core_reset [get_ports core_rst_n]
set_input_delay  {*}$core_outside -max 200 $core_reset
set_input_delay  {*}$core_outside -min   0 $core_reset

# ----------------------------------------------------------------------------
# Scan pins in functional mode
# ----------------------------------------------------------------------------
# The chains are idle here, but scan_in still reaches the first scan input
# of each chain and scan_out is driven by the last flop. Chains 4 to 7 keep
# the core budget, and each lane chain is timed against its own lane clock.
set core_scan_in  [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max 500 $core_scan_in
set_input_delay  {*}$core_outside -min   0 $core_scan_in
set_output_delay {*}$core_outside -max 500 $core_scan_out
set_output_delay {*}$core_outside -min -20 $core_scan_out

foreach lane {0 1 2 3} {
    set_input_delay  -clock l${lane}_rx_clk -max 1000 [get_ports "scan_in\[$lane\]"]
    set_input_delay  -clock l${lane}_rx_clk -min    0 [get_ports "scan_in\[$lane\]"]
    set_output_delay -clock l${lane}_rx_clk -max 1000 [get_ports "scan_out\[$lane\]"]
    set_output_delay -clock l${lane}_rx_clk -min    0 [get_ports "scan_out\[$lane\]"]
}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------
# The top passes the lane pins through, so their window stands as given at
# the top's pins, counted from the lane clock at the pin.
foreach lane {0 1 2 3} {
    set lane_data [get_ports "l${lane}_rx_block l${lane}_rx_valid"]
    set_input_delay -clock l${lane}_rx_clk -max 1000 $lane_data
    set_input_delay -clock l${lane}_rx_clk -min  100 $lane_data
}

# ----------------------------------------------------------------------------
# Lane crossings
# ----------------------------------------------------------------------------
# Each Gray pointer bit is bounded to 800 ps from the lane clock to the first
# synchronizer stage, so that the bits of one pointer stay within one core
# period of each other. The exceptions start at the clock, because synthesis
# merges the top Gray bit with the top bit of the binary count.
set write_gray_sync [get_pins u_lane*.u_write_gray_sync.stage1_q*/D]
set_max_delay 800 -ignore_clock_latency -from [get_clocks $lane_clocks] -to $write_gray_sync
# No hold check across unrelated clocks
set_false_path -hold -from [get_clocks $lane_clocks] -to $write_gray_sync

# The read pointer returns to the lane clock under the same rule.
set read_gray_sync [get_pins u_lane*.u_read_gray_sync.stage1_q*/D]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $read_gray_sync
# No hold check across unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to $read_gray_sync

# A buffer entry is read two core edges after its pointer can first be
# sampled, so the data from the buffer flops through the read mux has 2.0 ns
# less setup and skew. 1.6 ns leaves about 0.3 ns of that.
set buffer_entries [get_cells u_lane*.buffer_q*]
set read_capture   [get_pins u_lane*.read_data_q*/D]
set_max_delay 1600 -ignore_clock_latency -from $buffer_entries -to $read_capture
# No hold check across unrelated clocks
set_false_path -hold -from $buffer_entries -to $read_capture

# The overflow toggle is a single synchronized bit, bounded like a pointer bit.
set overflow_toggle [get_cells u_lane*.overflow_toggle_q*]
set overflow_sync   [get_pins u_lane*.u_overflow_sync.stage1_q*/D]
set_max_delay 800 -ignore_clock_latency -from $overflow_toggle -to $overflow_sync
# No hold check across unrelated clocks
set_false_path -hold -from $overflow_toggle -to $overflow_sync

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# A lane reset is asserted from outside with no clock. It clears the lane's
# rx-side reset synchronizer directly, so only its latency is bounded.
set lane_resets [get_ports {l0_rx_rst_n l1_rx_rst_n l2_rx_rst_n l3_rx_rst_n}]
set_max_delay 1600 -ignore_clock_latency -from $lane_resets
# No hold check on an asynchronous input
set_false_path -hold -from $lane_resets

# The core reset also enters each lane's rx-side reset synchronizer, where it
# is asynchronous to the lane clock.
set_max_delay 1600 -ignore_clock_latency -from $core_reset -to [get_clocks $lane_clocks]
# No hold check across unrelated clocks
set_false_path -hold -from $core_reset -to [get_clocks $lane_clocks]

# The synchronized lane reset enters the core side through a second
# synchronizer of its own.
set lane_reset_out  [get_cells u_lane*.u_rx_reset_sync.stage2_q*]
set lane_reset_sync [get_pins u_lane*.u_lane_reset_sync.stage1_q*/D]
set_max_delay 1600 -ignore_clock_latency -from $lane_reset_out -to $lane_reset_sync
# No hold check across unrelated clocks
set_false_path -hold -from $lane_reset_out -to $lane_reset_sync
