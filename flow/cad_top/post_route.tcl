# ============================================================================
# post_route.tcl  The top's last repair round, on the routed database
# ============================================================================
# The ECO round (eco.tcl) repairs on the first route's extraction, and the
# full reroute after it (eco_route.tcl) moves every wire: on the routed top
# of run r32 it left functional setup at -123.3 ps at sign-off, where the
# round had read +20.8 ps, and 26 pins over the slew limit at FF. This round
# reads the rerouted database with its own extraction, repairs slew,
# capacitance, setup and hold once more, and routes again only the nets
# that it changed; every other wire stays as it is. 7_final's threshold
# trim then takes up what is left without a new wire.
#
# Run: env BLOCK=cad_top flow/cad_top/post_route.sh OPENROAD_COMMAND...
# The first session repairs and writes 7_3_eco_repaired.odb, then routes in
# place. Routed in place, the detailed router can stop on a pin without an
# access point on a cell that the repair did not touch (DRT-1231: on run
# r32's routed top, the scan enable pin of u_ret_xbar.ret_data[383] in the
# third pass), as it did in the partition's ECO route of runs r19 and r21.
# A further session then reads the repaired database, takes away the wires
# of the nets on the pins that the router named as well, and routes in
# place again (POST_ROUTE_PINS, up to two such sessions). On a copy of the
# partition's routed database, a route in place with three nets taken up
# stopped so on the scan enable pin of u_lane3.read_data_q[37], and routed
# to no violation in 8 minutes with that pin's net taken up as well. If
# the route in place still stops, a last session takes away every signal wire and routes all nets on
# their guides (POST_ROUTE_FULL=1), as eco_route.tcl does; that route has
# not met the error in any run.

source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/budgets.tcl
source flow/lib/outputs.tcl

# Detailed route, fill, supplies and the stage's outputs, with its figures
# on the new extraction.
# A round that changed nothing writes the database without a route.
proc post_route_detail_and_write {{route 1}} {
    global out reports fill_cells report_after
    set drc $reports/7_3_eco_drc.rpt
    if {$route} {
        detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
        flow_figure post_route_router_violations [set markers [detailed_route_num_drvs]]
        if {$markers} {
            write_db $out/7_3_eco_failed.odb
            error "the post-route repair's route left $markers violations, listed in $drc"
        }
    }
    foreach step [list [list filler_placement $fill_cells] global_connect check_supplies {write_outputs 7_3_eco}] {
        {*}$step
    }
    if {$report_after} {
        foreach corner {SS FF} {
            read_spef -corner $corner $out/7_3_eco.spef
        }
        report_setup_figures after_post_route
    }
}

set full_route [expr {[info exists ::env(POST_ROUTE_FULL)] && $::env(POST_ROUTE_FULL)}]
set retry_pins [expr {[info exists ::env(POST_ROUTE_PINS)] ? $::env(POST_ROUTE_PINS) : ""}]
# Only the first session has the constraints loaded to report its figures;
# the later ones are timed by 7_final.
set report_after [expr {!$full_route && $retry_pins eq ""}]
if {$full_route || $retry_pins ne ""} {
    read_views_corners {SS FF}
    read_db $out/7_3_eco_repaired.odb
    barred_cells
    set block [ord::get_db_block]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    if {$full_route} {
        set unguided {}
        set unrouted 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr unrouted
            }
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
                [llength [$net getGuides]] == 0} {
                lappend unguided [$net getName]
            }
        }
        if {[llength $unguided] > 0} {
            error "[llength $unguided] nets have no global route guides, first [lindex $unguided 0]"
        }
        flow_figure post_route_full_nets_rerouted $unrouted
    } else {
        # The nets on the pins that the router named lose their wires too.
        set retry_nets [dict create]
        # The names are read as the router printed them, with or without
        # the escapes of their brackets.
        foreach pin [regexp -all -inline {\S+} $retry_pins] {
            set cut [string last / $pin]
            set bare [string map {\\ {}} [string range $pin 0 [expr {$cut - 1}]]]
            set inst NULL
            foreach inst_name [list $bare [string map {\[ \\[ \] \\]} $bare]] {
                if {[set inst [$block findInst $inst_name]] ne "NULL"} break
            }
            if {$cut < 1 || $inst eq "NULL"} {
                error "the router's pin $pin names no instance of the block"
            }
            set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "the router's pin $pin is on no net"
            }
            dict set retry_nets [[$iterm getNet] getName] 1
        }
        foreach name [dict keys $retry_nets] {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        flow_figure post_route_retry_nets [dict size $retry_nets]
    }
    post_route_detail_and_write
} else {
    load_routed_corners 7_2_route
    report_setup_figures before_post_route

    set block [ord::get_db_block]

    # Each cell's master, place and orientation, and each signal net's pins.
    proc layout_state {block} {
        set cells [dict create]
        foreach inst [$block getInsts] {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        set nets [dict create]
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            set pins [lmap iterm [$net getITerms] {
                string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
            }]
            lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
            dict set nets [$net getName] [lsort $pins]
        }
        return [list $cells $nets]
    }
    lassign [layout_state $block] cells_before nets_before

    # ----------------------------------------------------------------------------
    # Repair
    # ----------------------------------------------------------------------------
    # Every placed cell is locked, so that legalization moves only the cells
    # that the repair adds or resizes.
    remove_fillers
    set locked [lmap inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set inst
    }]
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental

    # A new net is timed on its placement estimate, every other one on its
    # extraction. The estimate knows no detour, so slew and capacitance keep
    # a margin of 10%, and setup one of 10 ps; hold keeps the level's routed
    # margin.
    estimate_parasitics -placement
    foreach corner {SS FF} {
        read_spef -corner $corner $out/7_2_route.spef
    }
    set post_slew_margin  10
    set post_setup_margin 10.0
    repair_design -slew_margin $post_slew_margin -cap_margin $post_slew_margin
    repair_timing -setup -setup_margin $post_setup_margin
    repair_timing -hold -hold_margin $routed_hold_margin

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED" &&
            [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    # Cells that the repair removed are gone from the block.
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # ----------------------------------------------------------------------------
    # Routing of the changed nets
    # ----------------------------------------------------------------------------
    # A net whose pins changed, or that reaches a cell that the repair added,
    # resized or moved, loses its wire, and the incremental global route gives
    # it new guides.
    lassign [layout_state $block] cells_after nets_after
    set changed_cells 0
    set touched [dict create]
    dict for {name state} $cells_after {
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
        incr changed_cells
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $nets_after [$net getName]]} {
                dict set touched [$net getName] 1
            }
        }
    }
    dict for {name pins} $nets_after {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    set wires [lmap name [dict keys $touched] {[$block findNet $name] getWire}]
    foreach wire [lsearch -all -inline -not -exact $wires NULL] {
        odb::dbWire_destroy $wire
    }
    flow_figure post_route_changed_cells $changed_cells
    flow_figure post_route_nets_rerouted [dict size $touched]
    global_route -end_incremental -congestion_report_file $reports/7_3_eco_congestion.rpt

    if {$changed_cells == 0 && [dict size $touched] == 0} {
        post_route_detail_and_write 0
    } else {
        write_db $out/7_3_eco_repaired.odb
        post_route_detail_and_write
    }
}
