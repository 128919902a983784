# ============================================================================
# func.sdc  Top constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold   10 [get_clocks apb_clk]

# 390.625 MHz at +100 ppm. The lane clocks pass to the partitions unbuffered.
set lane_clocks {}
foreach port {0 1 2 3} {
    foreach lane {0 1 2 3} {
        set name p${port}_l${lane}_rx_clk
        create_clock -name $name -period 2559.7 [get_ports $name]
        lappend lane_clocks $name
    }
}
set_clock_uncertainty -setup 80 [get_clocks $lane_clocks]
set_clock_uncertainty -hold  10 [get_clocks $lane_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds both test controls low, which selects core_clk and
# apb_clk at the root muxes and keeps every test enable of the clock gates off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk runs in shift only (interface specification, section 1.6), so
# the partitions' scan_clk pins are low here. Their views hold both modes,
# which makes those pins clock pins of the lane flops, and the case keeps
# them unclocked and untimed in functional mode, as the lane clock muxes
# inside are. It is set on the pins and not on the port, because the flow's
# repair leaves a net with a constant driver unbuffered: with the port held,
# global placement put 6 buffers fewer, those of the scan_clk net to the
# partitions (run r31).
set_case_analysis 0 [get_pins u_port*/scan_clk]

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
source constraints/common/environment.sdc

# The cache banks and tag macros have only a typical view.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

# ----------------------------------------------------------------------------
# Target output, east edge
# ----------------------------------------------------------------------------
set target_outputs [get_ports {p*_tgt_data p*_tgt_be p*_tgt_valid}]
set target_ready   [get_ports p*_tgt_ready]
set_output_delay {*}$core_outside -max 400 $target_outputs
set_output_delay {*}$core_outside -min   0 $target_outputs
set_input_delay  {*}$core_outside -max 450 $target_ready
set_input_delay  {*}$core_outside -min   0 $target_ready

# ----------------------------------------------------------------------------
# AXI4 read master, south edge
# ----------------------------------------------------------------------------
set axi_outputs [get_ports {axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arvalid axi_rready}]
set axi_inputs  [get_ports {axi_arready axi_rid axi_rdata axi_rresp axi_rlast axi_rvalid}]
set_output_delay {*}$core_outside -max 450 $axi_outputs
set_output_delay {*}$core_outside -min   0 $axi_outputs
set_input_delay  {*}$core_outside -max 500 $axi_inputs
set_input_delay  {*}$core_outside -min   0 $axi_inputs

# ----------------------------------------------------------------------------
# APB, west edge
# ----------------------------------------------------------------------------
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min    0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min    0 $apb_outputs

# ----------------------------------------------------------------------------
# Scan pins in functional mode
# ----------------------------------------------------------------------------
# Each scan pin keeps a budget in its chain's domain: partition chains 8P to
# 8P+3 on their lane clocks, the other partition chains and top chains 32 to
# 34 on core_clk, and chain 35 on apb_clk.
set core_scan_in  {}
set core_scan_out {}
for {set port 0} {$port < 4} {incr port} {
    foreach lane {0 1 2 3} {
        set chain [expr {8 * $port + $lane}]
        set clock p${port}_l${lane}_rx_clk
        set_input_delay  -clock $clock -max 1000 [get_ports "scan_in\[$chain\]"]
        set_input_delay  -clock $clock -min    0 [get_ports "scan_in\[$chain\]"]
        set_output_delay -clock $clock -max 1000 [get_ports "scan_out\[$chain\]"]
        set_output_delay -clock $clock -min    0 [get_ports "scan_out\[$chain\]"]
    }
    for {set chain [expr {8 * $port + 4}]} {$chain < 8 * $port + 8} {incr chain} {
        lappend core_scan_in  "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
foreach chain {32 33 34} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$core_outside -max 500 [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min   0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min   0 [get_ports $core_scan_out]
set_input_delay  {*}$apb_outside  -max 4000 [get_ports {scan_in[35]}]
set_input_delay  {*}$apb_outside  -min    0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb_outside  -max 4000 [get_ports {scan_out[35]}]
set_output_delay {*}$apb_outside  -min    0 [get_ports {scan_out[35]}]

# With scan_en at 0 every scan flop takes D, so scan_in reaches only scan
# inputs that are not sampled, and scan_out only shows the state of a chain's
# last flop on a pin with no function. Setup from and to the scan pins is
# therefore not checked in this mode. Hold stays checked, because the same
# wires carry the shift paths. make own-scan-exceptions proves the netlist
# structure that this rests on.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Lanes, north edge
# ----------------------------------------------------------------------------
# The lane pins pass through to the partitions, and their window counts from
# the lane clock at the pin.
foreach port {0 1 2 3} {
    foreach lane {0 1 2 3} {
        set lane_data [get_ports "p${port}_l${lane}_rx_block p${port}_l${lane}_rx_valid"]
        set_input_delay -clock p${port}_l${lane}_rx_clk -max 1000 $lane_data
        set_input_delay -clock p${port}_l${lane}_rx_clk -min  100 $lane_data
    }
}

# ----------------------------------------------------------------------------
# Register handshake
# ----------------------------------------------------------------------------
# The request and acknowledge each enter a two-flop synchronizer. They are
# bounded to 1600 ps, within two periods of the faster core clock, so that
# the held address and data below are settled when the request is seen.
set request_sync [get_pins u_regs.u_req_sync.stage1_q*/D]
set_max_delay 1600 -ignore_clock_latency -from [get_cells u_regs.req_q*] -to $request_sync
# No hold check across unrelated clocks
set_false_path -hold -from [get_cells u_regs.req_q*] -to $request_sync

set acknowledge_sync [get_pins u_regs.u_ack_sync.stage1_q*/D]
# The acknowledge returns to the APB clock under the same bound
set_max_delay 1600 -ignore_clock_latency -from [get_cells u_regs.ack_q*] -to $acknowledge_sync
# No hold check across unrelated clocks
set_false_path -hold -from [get_cells u_regs.ack_q*] -to $acknowledge_sync

# Address, write flag and data are held in the APB domain from launch until
# the acknowledge returns, and the core side captures them after the
# synchronized request.
set held_access [get_cells {u_regs.hold_addr* u_regs.hold_write* u_regs.hold_wdata*}]
set_max_delay 1600 -ignore_clock_latency -from $held_access -to [get_clocks core_clk]
# No hold check across unrelated clocks
set_false_path -hold -from $held_access -to [get_clocks core_clk]

# The answer is held in the core domain until the request falls, and the APB
# side captures it after the synchronized acknowledge.
set held_answer [get_cells {u_regs.answer_rdata* u_regs.answer_error*}]
set_max_delay 1600 -ignore_clock_latency -from $held_answer -to [get_clocks apb_clk]
# No hold check across unrelated clocks
set_false_path -hold -from $held_answer -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# core_rst_n is asserted from outside with no clock. It enters the core
# reset synchronizer and clears the AXI reset flops directly, so only its
# latency is bounded.
set core_reset [get_ports core_rst_n]
set_max_delay 1600 -ignore_clock_latency -from $core_reset
# No hold check on an asynchronous input
set_false_path -hold -from $core_reset

# apb_rst_n is asserted from outside with no clock, and enters the APB-side
# reset synchronizer and the core side of the handshake through a
# synchronizer of its own. OpenSTA reads a path from a port with no clock
# into a D pin as unconstrained, so the port carries apb_clk at 0 ps, and
# the bound below replaces every check from it.
set apb_reset [get_ports apb_rst_n]
set_input_delay -clock apb_clk 0 $apb_reset
set_max_delay 1600 -ignore_clock_latency -from $apb_reset
# No hold check on an asynchronous input
set_false_path -hold -from $apb_reset

# Each lane reset passes straight to its partition, which synchronizes it.
# The partition keeps all but 200 ps of the bound for itself. Its view
# checks the pin against the lane clock, so each port carries its lane
# clock at 0 ps, and the bound replaces that check.
set lane_resets [get_ports p*_l*_rx_rst_n]
foreach port {0 1 2 3} {
    foreach lane {0 1 2 3} {
        set_input_delay -clock p${port}_l${lane}_rx_clk 0 [get_ports p${port}_l${lane}_rx_rst_n]
    }
}
set_max_delay 200 -ignore_clock_latency -from $lane_resets -to [get_pins u_port*/l*_rx_rst_n]
# No hold check on an asynchronous input
set_false_path -hold -from $lane_resets

# Inside each partition the core reset also enters the lanes' rx-side reset
# synchronizers, where it is asynchronous to the lane clock. The view times
# that part against the lane clocks, so the top bounds it like the
# partition does.
set partition_resets [get_pins u_port*/core_rst_n]
set_max_delay 1600 -ignore_clock_latency -through $partition_resets -to [get_clocks p*_l*_rx_clk]
# No hold check across unrelated clocks
set_false_path -hold -through $partition_resets -to [get_clocks p*_l*_rx_clk]
