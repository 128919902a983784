# ============================================================================
# clock.tcl  Top clock trunk, H-tree and own-sink trees
# ============================================================================

source flow/lib/stage.tcl

load_stage 3_place
read_checked_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M7

set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The root mux drives a trunk from the southwest corner to the centre of the
# die on M6 and M7 at double width and spacing, repeated by BUFx12f about
# every 120 um, so that the 525 um to the farthest partition pin stays
# inside 330 ps.
create_ndr -name clock_trunk \
    -width   {M6 0.064 M7 0.064} \
    -spacing {M6 0.064 M7 0.064}

# The root mux is found as the driver of the net at the partitions' core_clk
# pins, because the wrapper leaves no instance of its own after synthesis.
set root_net [[[$block findInst u_port0] findITerm core_clk] getNet]
set root_mux ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set root_mux [$iterm getInst]
    }
}
if {$root_mux eq ""} {
    error "no driver on [$root_net getName]"
}
assign_ndr -ndr clock_trunk -net [$root_net getName]

set root_x [lindex [$root_mux getOrigin] 0]
set root_y [lindex [$root_mux getOrigin] 1]
set trunk_length [expr {abs($centre_x - $root_x) + abs($centre_y - $root_y)}]
set repeaters [expr {int(ceil([ord::dbu_to_microns $trunk_length] / $trunk_repeat))}]
flow_figure trunk_um [format %.0f [ord::dbu_to_microns $trunk_length]]
flow_figure trunk_repeaters $repeaters

# ----------------------------------------------------------------------------
# H-tree to the partitions
# ----------------------------------------------------------------------------
# The four partition clock pins sit at the middle of each partition's south
# edge, and the H-tree splits at the centre into equal branches to them.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cad_port"} continue
    set iterm [$inst findITerm core_clk]
    set box [$iterm getBBox]
    lappend taps [$iterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
}
foreach {name x y} $taps {
    set branch [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    flow_figure branch_um_$name [format %.0f [ord::dbu_to_microns $branch]]
}

# ----------------------------------------------------------------------------
# Own sinks
# ----------------------------------------------------------------------------
# The top's registers and memory clock pins hang on a tree from the centre,
# with delay added to meet the partitions' mean sink latency.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -balance_levels
detailed_placement

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_checked_sdc $sdc_func
estimate_parasitics -placement
report_clock_skew > $reports/4_cts_skew.txt
report_setup_figures cts
write_db $out/4_cts.odb
