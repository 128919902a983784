# ============================================================================
# clock.tcl  Partition clock trees and post-tree repair
# ============================================================================

source flow/lib/stage.tcl

load_stage 3_place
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
# Synthesis and the RTL wrapper give every gate the weakest ICG, whose
# output slew at SS reaches 100 ps on a short net. Each is upsized to the
# SLVT x3 before the trees are built on its output. The trees use SLVT
# buffers too, which take the mean core_clk insertion from 282 to 233 ps.
set db [ord::get_db]
set gate_master [$db findMaster ICGx3_ASAP7_75t_SL]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
flow_figure clock_gates_upsized $gates

# Synthesis also gates registers that already sit behind an RTL clock gate,
# and each such stage adds a gate and a tree level to every branch. A gate
# clocked by another gate moves up to its parent's clock, with the two
# enables ANDed into its own, which gives the same clock because both
# latches open on the same low phase.
set block [ord::get_db_block]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set moved 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        set parent ""
        foreach iterm [[$clock getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set parent [$iterm getInst]
            }
        }
        if {$parent eq ""} continue

        set enable [$inst findITerm ENA]
        set joined [odb::dbNet_create $block "[$inst getName]_enable_$moved"]
        set gate [odb::dbInst_create $block $and_master "[$inst getName]_enable_and_$moved"]
        [$gate findITerm A] connect [[$parent findITerm ENA] getNet]
        [$gate findITerm B] connect [$enable getNet]
        [$gate findITerm Y] connect $joined
        lassign [$inst getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        $enable disconnect
        $enable connect $joined
        $clock disconnect
        $clock connect [[$parent findITerm CLK] getNet]
        incr moved
        set changed 1
    }
}
flow_figure clock_gates_unnested $moved
detailed_placement

# ----------------------------------------------------------------------------
# Register file clocks
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the flops. Each register file clock pin therefore leaves its net
# for the build, and afterwards joins the leaf net of the nearest flop that
# shared that net.
set block [ord::get_db_block]
set partners {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set best Inf
        foreach sink [$net getITerms] {
            set sink_inst [$sink getInst]
            if {![[$sink_inst getMaster] isSequential] || [[$sink_inst getMaster] isBlock]} continue
            lassign [$sink_inst getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $sink
            }
        }
        if {$nearest eq ""} {
            error "no flop shares the clock net of [$inst getName]/$pin"
        }
        lappend partners $iterm $nearest
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# core_clk enters at the middle of the south edge. Each lane clock enters at
# the middle of its strip and stays inside it, within 350 ps and 80 ps.
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -balance_levels

foreach {iterm partner} $partners {
    $iterm connect [$partner getNet]
}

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
# Post-tree repair
# ----------------------------------------------------------------------------
# Port budgets count from the mean register arrival once the tree exists, so
# the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_checked_sdc $sdc_func
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew > $reports/4_cts_skew.txt
report_setup_figures cts
check_constrained $reports/4_cts_check_setup.txt
write_db $out/4_1_cts.odb
