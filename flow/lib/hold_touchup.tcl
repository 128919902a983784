# ============================================================================
# hold_touchup.tcl  Hold repair on the rerouted extraction
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/outputs.tcl

# The ECO round repairs hold on the extraction of the first detailed route,
# and eco_route.tcl then routes every net again, clock nets included. The
# partition lost up to 5.4 ps of its 4 ps margin that way, and sign-off
# read -1.4 ps at FF on one scan input (run r23). The rerouted database is
# timed again here, and only the nets of new buffers are routed, in place.
read_views_corners {SS FF}
read_db $out/7_final.odb
barred_cells
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_checked_sdc $sdc_func
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
    read_spef -corner $corner $out/7_final.spef
}
report_setup_figures before_touchup

set block [ord::get_db_block]

# Cells and nets before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Repair with every routed cell locked
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
estimate_parasitics -placement
foreach corner {SS FF} {
    read_spef -corner $corner $out/7_final.spef
}
repair_timing -hold -hold_margin $routed_hold_margin

# Only new and resized cells are legalized
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "LOCKED" &&
              [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
        incr changed
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
flow_figure touchup_changed_cells $changed

# Wires of changed nets only
# Buffering takes the wires off the nets that it splits, and any other net
# whose pins changed loses them here.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr destroyed
    }
}
flow_figure touchup_nets_unrouted $destroyed
global_route -end_incremental
report_setup_figures after_touchup_repair

detailed_route -output_drc $reports/8_touchup_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
flow_figure touchup_router_violations $markers
if {$markers > 0} {
    write_db $out/8_touchup_failed.odb
    error "the touch-up route left $markers violations, listed in $reports/8_touchup_drc.rpt"
}
filler_placement $fill_cells
global_connect
check_supplies

write_outputs 8_final
