# ============================================================================
# shift.sdc  Shift exceptions with two that end at a scan input
# ============================================================================

create_clock -name scan_clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]

# Functional D input of a scan flop, deselected in shift
set_false_path -hold -from [get_cells u_port0/third_q] -to [get_pins top_second_q/D]

# Scan input of the same flop, which shift samples
set_false_path -hold -from [get_cells top_first_q] -to [get_pins top_second_q/SI]

# Data input whose whole cone ends at functional D pins and mux legs
set_false_path -hold -from [get_ports data_in]

# Scan input, whose cone reaches a scan input as well as a D pin
set_false_path -hold -from [get_ports {scan_in[1]}]
