# ============================================================================
# eco_mode.tcl  Hold repair of the top in one mode, after the levels' round
# ============================================================================
# Run: env BLOCK=cad_top ECO_MODE=shift|func openroad ... eco_mode.tcl
#
# The levels' round (flow/lib/eco.tcl) repairs the functional mode only and
# keeps the routed hold margin of 2 ps. At the top that left hold misses at
# the fast corner after the reroute: -4.2 ps in functional mode on 31
# endpoints, -9.2 ps in shift mode on 58 (axi_rdata[83] into
# u_miss.rin_data[83]), and an output hold miss in shift of -49.1 ps at
# apb_prdata[1], where the APB flops take scan_clk well before the mean
# arrival that the shift budgets count from (run r27). Two more sessions of
# the round follow it, since OpenROAD holds one mode's constraints and the
# port budgets' reference pins cannot be taken back within a session: hold
# in shift mode, then hold in functional mode again, both with a margin for
# the reroute. Each reads the round's database and writes it back.

source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/budgets.tcl

set mode $::env(ECO_MODE)
if {$mode ni {shift func}} {
    error "ECO_MODE is $mode, not shift or func"
}

# The full reroute after the round moved functional hold paths by up to
# 6.2 ps (run r27).
set eco_mode_hold_margin 8.0

# ----------------------------------------------------------------------------
# Database and timing
# ----------------------------------------------------------------------------
read_views_corners {SS FF}
read_db $out/7_1_eco.odb
barred_cells
set block [ord::get_db_block]

# The first round mends a slow register clock pin with a buffer between the
# leaf net and the slow pins (eco.tcl), which clocks those flops one stage
# after the rest of their leaf. Read across the hierarchy on the routed top
# of run r32, the 33 flops behind four such buffers were the latest
# core_clk sinks, up to 591.1 ps at SS where the latest other sink took
# 562.7 ps, and they made the skew 108.6 ps against its 100 ps target. In
# the shift session, which runs first, each such buffer on flops is moved up
# onto the net that feeds its leaf buffer, where it stands beside that
# buffer as a clone and takes its slow pins at the leaf's own stage. The
# buffers on memory clock pins, and any whose leaf is not a plain buffer,
# stay where the round put them. The move comes before the parasitics are
# read, since the estimator refuses a repair on nets changed behind it
# (EST-0104).
if {$mode eq "shift"} {
    set moved_up 0
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {![string match eco_clock_buffer* [$inst getName]]} continue
        set on_flops 1
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                set on_flops 0
            }
        }
        set leaf [[[$inst findITerm A] getNet] getFirstOutput]
        if {!$on_flops || $leaf eq "NULL" ||
            ![string match BUF* [[[$leaf getInst] getMaster] getName]]} continue
        set input [$inst findITerm A]
        $input disconnect
        $input connect [[[$leaf getInst] findITerm A] getNet]
        dict set leaves [[$leaf getInst] getName] 1
        incr moved_up
    }
    flow_figure eco_clock_buffers_moved_up $moved_up
    # A leaf buffer whose every pin took such a buffer now drives nothing
    # (the gated branches of u_miss.g_fifo in the first build with this
    # move, where the detailed router then stopped on its unguided output,
    # DRT-0222); it goes, with its net, and the moved buffers take its
    # place in the tree.
    set leaves_removed 0
    foreach name [dict keys $leaves] {
        set leaf_inst [$block findInst $name]
        set leaf_net [[$leaf_inst getFirstOutput] getNet]
        if {[llength [$leaf_net getITerms]] == 1 && [llength [$leaf_net getBTerms]] == 0} {
            odb::dbInst_destroy $leaf_inst
            odb::dbNet_destroy $leaf_net
            incr leaves_removed
        }
    }
    flow_figure eco_clock_leaves_removed $leaves_removed
}
# Nets that the first round made have no extraction and take the placement
# estimate; every other net takes its extraction from 6_final, read before
# the constraints as load_routed_corners does (budgets.tcl).
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
foreach corner {SS FF} {
    read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_checked_sdc [expr {$mode eq "shift" ? $sdc_shift : $sdc_func}]
set_propagated_clock [all_clocks]
flow_figure hold_reference_input_delays_$mode [hold_reference_delays FF]
report_setup_figures eco_${mode}_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The cells in place are locked while the new and resized ones are
# legalized, as in the first round.
set masters [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
set pin_counts [dict create]
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# In functional mode setup is repaired first, at the first round's margin,
# in case the shift session's delay cells took any of it.
if {$mode eq "func"} {
    repair_timing -setup -setup_margin 20.0
}
repair_timing -hold -hold_margin $eco_mode_hold_margin

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
detailed_placement
# Cells that the setup repair removed are gone from the block.
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}

# Every net on a new or resized cell, and every net whose pin count changed,
# loses its wires, so that the incremental global route guides it again.
set unrouted 0
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != $count} {
        lappend nets $net
    }
}
foreach net [lsort -unique $nets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
flow_figure eco_${mode}_changed_cells [llength $changed]
flow_figure eco_${mode}_nets_unrouted $unrouted

global_route -end_incremental -congestion_report_file $reports/7_1_eco_${mode}_congestion.rpt
report_setup_figures eco_${mode}_after
write_db $out/7_1_eco.odb
