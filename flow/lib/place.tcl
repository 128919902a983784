# ============================================================================
# place.tcl  Electrical and setup repair, then legal placement
# ============================================================================

source flow/lib/stage.tcl

load_stage 3_1_gpl
read_checked_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------
buffer_ports
repair_design

# Case analysis holds scan_en and scan_mode, so repair treats their nets as
# constants and leaves thousands of loads on one driver: the top's scan_en
# had 11,600 loads with slews of microseconds, and the partition's 8,579
# loads at 10.7 ns waited for the routed ECO round, which buffered them with
# 450 cells and routed 18,731 nets again (run r19). They are buffered here
# with the case analysis lifted, and it is set again for timing repair.
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
detailed_placement
estimate_parasitics -placement
report_setup_figures design

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin -max_utilization [expr {100 * $utilization_max}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
report_setup_figures place
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.txt
report_tns > $reports/3_place_tns.txt

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
flow_figure placed_cells $cells
flow_figure slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
flow_figure utilization_pct [format %.1f [expr {100 * [rsz::utilization]}]]

check_constrained $reports/3_place_check_setup.txt
write_db $out/3_place.odb
