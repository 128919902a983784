# ============================================================================
# clock.tcl  Partition clock trees and post-tree repair
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/gates.tcl
source flow/lib/clock_balance.tcl

load_stage_corners 3_place {SS FF}
read_checked_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Wire model
# ----------------------------------------------------------------------------
# The kit estimates clock wires at 51 ohm/um, where M5 has 19, so the trees
# are sized for the layer that they route on.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The trees use SLVT gates and buffers, which took the mean core_clk
# insertion from 282 to 233 ps.
prepare_clock_gates ICGx3_ASAP7_75t_SL AND2x2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# core_clk enters at the middle of the south edge. Each lane clock enters at
# the middle of its strip and stays inside it, within 350 ps and 80 ps.
set block [ord::get_db_block]
set core_net [[$block findBTerm core_clk] getNet]
set memory_partners [detach_memory_pins [clock_nets_below $core_net]]

# The trees take no non-default rule. At the top, the builder's own rule
# (double spacing on the root net of every tree) tripled the detailed
# route's time, and the tree-stage figures were the same without it (run
# r26).
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -balance_levels \
    -apply_ndr none

flow_figure memory_leaf_buffers [attach_memory_pins $memory_partners core_clk_memory]

# ----------------------------------------------------------------------------
# Lane trees in their strips
# ----------------------------------------------------------------------------
# New buffers join no group, so the legalizer would move each lane tree out
# of its fenced strip. Every cell between a lane clock pin and the lane's
# flops joins the strip's group first.
for {set lane 0} {$lane < 4} {incr lane} {
    set group [$block findGroup lane${lane}_rx]
    set nets [list [[$block findBTerm l${lane}_rx_clk] getNet]]
    set joined 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} continue
            if {[$inst getGroup] ne $group} {
                if {[$inst getGroup] ne "NULL"} {
                    [$inst getGroup] removeInst $inst
                }
                $group addInst $inst
                incr joined
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    flow_figure lane${lane}_tree_cells $joined
}
detailed_placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# Port budgets count from the mean register arrival once the tree exists, so
# the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_checked_sdc $sdc_func
estimate_parasitics -placement

# The tree builder left gated branches from 198 to 254 ps against 240 ps for
# the ungated flops, 82 ps in all with the memory pins (run r18's tree).
# Early branches get delay buffers up to the ungated flops' mean.
set core_flops [flops_below $core_net]
set branches [clock_branches [clock_nets_below $core_net] {}]
set gated [dict create]
foreach {iterm pins} $branches {
    foreach pin $pins {
        dict set gated $pin 1
    }
}
set free_flops {}
foreach pin $core_flops {
    if {![dict exists $gated $pin]} {
        lappend free_flops $pin
    }
}
lassign [arrival_spread $core_flops] before_min before_max before_mean
flow_figure core_flops_before_balance_ps [format "%.1f to %.1f, mean %.1f" $before_min $before_max $before_mean]
set target [lindex [arrival_spread [expr {[llength $free_flops] ? $free_flops : $core_flops}]] 2]
lassign [balance_branches $branches $target $branch_gap_min $delay_buffer core_clk_branch_delay] added step
flow_figure branch_delay_buffers [format "%d on %d branches (%.1f ps each, target %.1f ps)" $added [expr {[llength $branches] / 2}] $step $target]
detailed_placement
estimate_parasitics -placement

lassign [delay_early_flops $core_flops $early_flop_margin $step $delay_buffer core_clk_flop_delay] early added
flow_figure early_flops "$early ($added delay buffers)"
detailed_placement
estimate_parasitics -placement

flow_figure late_leaves_halved [halve_late_leaves $core_flops $late_leaf_margin core_clk_leaf_half]
detailed_placement
estimate_parasitics -placement

set memory_pins {}
foreach {iterm partner} $memory_partners {
    lappend memory_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
lassign [arrival_spread $core_flops] flop_min flop_max flop_mean
lassign [arrival_spread $memory_pins] memory_min memory_max memory_mean
flow_figure core_flop_latency_ps [format "%.1f to %.1f, mean %.1f" $flop_min $flop_max $flop_mean]
flow_figure core_memory_latency_ps [format "%.1f to %.1f" $memory_min $memory_max]

# ----------------------------------------------------------------------------
# Post-tree repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew > $reports/4_cts_skew.txt
report_setup_figures cts
check_constrained $reports/4_cts_check_setup.txt
write_db $out/4_1_cts.odb
