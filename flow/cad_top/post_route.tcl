# ============================================================================
# post_route.tcl  The top's last repair round, on the routed database
# ============================================================================
# The ECO round (eco.tcl) repairs on the first route's extraction, and the
# full reroute after it (eco_route.tcl) moves every wire: on the routed top
# of run r32 it left functional setup at -123.3 ps at sign-off, where the
# round had read +20.8 ps, and 26 pins over the slew limit at FF. This round
# reads the rerouted database with its own extraction, repairs slew,
# capacitance, setup and hold once more, and routes again only the nets
# that it changed and the trunk's; every other wire stays as it is.
# 7_final's threshold trim then takes up what is left without a new wire.
#
# Run: env BLOCK=cad_top flow/cad_top/post_route.sh OPENROAD_COMMAND...
# A first session (POST_ROUTE_MODE=shift) repairs hold in shift mode and
# writes 7_3_eco_shift.odb. The functional session reads it, repairs,
# takes up the wires of the trunk's nets too, writes 7_3_eco_repaired.odb,
# then routes in place. Routed in place, the detailed router can stop on a
# pin without an access point on a cell that the repair did not touch
# (DRT-1231: on run r32's routed top, the scan enable pin of
# u_ret_xbar.ret_data[383] in the third pass), as it did in the
# partition's ECO route of runs r19 and r21.
# A further session then reads the repaired database, takes away the wires
# of the nets on the pins that the router named as well, and routes in
# place again (POST_ROUTE_PINS, up to two such sessions). On a copy of the
# partition's routed database, a route in place with three nets taken up
# stopped so on the scan enable pin of u_lane3.read_data_q[37], and routed
# to no violation in 8 minutes with that pin's net taken up as well. If
# the route in place still stops, a last session takes away every signal
# wire and routes all nets on their guides (POST_ROUTE_FULL=1), as
# eco_route.tcl does; that route has not met the error in any run.

source flow/lib/stage.tcl
source flow/lib/corners.tcl
source flow/lib/budgets.tcl
source flow/lib/outputs.tcl

# The nets of the block whose extraction in SPEF reaches only some of their
# loads, that is, the nets left open. The route in place of run r33 took up
# part of two nets of the core_clk H-tree that the repair had not touched
# (core_clk_split_net and core_clk_branch_west_net, both on the trunk's
# non-default rule) and reported no violation, so the router's count alone
# does not show an open net; the timer's annotation report does, as its
# partially annotated drivers.
proc open_nets {spef} {
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set lines [split [sta::redirect_string_end] \n]
    set head [lsearch -regexp $lines {^Found [0-9]+ partially unannotated drivers\.$}]
    if {$head < 0} {
        error "the annotation report of $spef has no line of partially annotated drivers"
    }
    regexp {^Found ([0-9]+) } [lindex $lines $head] -> count
    set block [ord::get_db_block]
    set nets {}
    foreach line [lrange $lines [expr {$head + 1}] end] {
        if {![regexp {^ (\S+)$} $line -> driver]} continue
        set pin [get_pins -quiet $driver]
        if {[llength $pin] == 1} {
            set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        } elseif {[llength [set port [get_ports -quiet $driver]]] == 1} {
            set net [[sta::sta_to_db_port $port] getNet]
        } else {
            error "the annotation report names a driver $driver that is no pin or port of the block"
        }
        lappend nets [$net getName]
    }
    if {[llength $nets] != $count} {
        error "the annotation report of $spef counts $count partially annotated drivers and lists [llength $nets]"
    }
    return [lsort -unique $nets]
}

# The load pins over their slew limit, as the timer's report lists them;
# a list that disagrees with the timer's count stops the stage.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set pins {}
    foreach line [split [sta::redirect_string_end] \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
        }
    }
    set count [sta::max_slew_violation_count]
    if {[llength $pins] != $count} {
        error "the slew report lists [llength $pins] pins over the limit where the timer counts $count"
    }
    foreach pin $pins {
        if {[llength [get_pins -quiet $pin]] != 1} {
            error "the slew report names $pin, which is no cell pin of the block"
        }
    }
    return $pins
}

# The centre of a cell pin (a dbITerm), in um.
proc iterm_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Detailed route, fill, supplies and the stage's outputs, with its figures
# on the new extraction. The nets that the route leaves open lose their
# wires and are routed in place again, at most twice.
# A round that changed nothing writes the database without a route.
proc post_route_detail_and_write {{route 1}} {
    global out reports fill_cells report_after
    set drc $reports/7_3_eco_drc.rpt
    set block [ord::get_db_block]
    for {set pass 1} {1} {incr pass} {
        if {$route} {
            detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
            flow_figure post_route_router_violations_$pass [set markers [detailed_route_num_drvs]]
            if {$markers} {
                write_db $out/7_3_eco_failed.odb
                error "the post-route repair's route left $markers violations, listed in $drc"
            }
        }
        if {$pass == 1} {
            foreach step [list [list filler_placement $fill_cells] global_connect check_supplies] {
                {*}$step
            }
        }
        write_outputs 7_3_eco
        if {!$route} break
        set open [open_nets $out/7_3_eco.spef]
        flow_figure post_route_open_nets_$pass [llength $open]
        if {[llength $open] == 0} break
        puts "post_route.tcl: open after route $pass: [join $open {, }]"
        if {$pass == 3} {
            write_db $out/7_3_eco_failed.odb
            error "[llength $open] nets stay open after three routes in place, first [lindex $open 0]"
        }
        foreach name $open {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    if {$report_after} {
        foreach corner {SS FF} {
            read_spef -corner $corner $out/7_3_eco.spef
        }
        report_setup_figures after_post_route
    }
}

set mode [expr {[info exists ::env(POST_ROUTE_MODE)] ? $::env(POST_ROUTE_MODE) : "func"}]
if {$mode ni {shift func}} {
    error "POST_ROUTE_MODE is $mode, not shift or func"
}
set full_route [expr {[info exists ::env(POST_ROUTE_FULL)] && $::env(POST_ROUTE_FULL)}]
set retry_pins [expr {[info exists ::env(POST_ROUTE_PINS)] ? $::env(POST_ROUTE_PINS) : ""}]
# Only the first session has the constraints loaded to report its figures;
# the later ones are timed by 7_final.
set report_after [expr {$mode eq "func" && !$full_route && $retry_pins eq ""}]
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
    # The shift session times the rerouted database in shift mode, with the
    # shift SDC in the place of the functional one that load_routed_corners
    # reads; the functional session reads the database that it wrote, whose
    # extraction is the reroute's (a copy of it).
    if {$mode eq "shift"} {
        set sdc_func $sdc_shift
        load_routed_corners 7_2_route
    } else {
        load_routed_corners 7_3_eco_shift
    }
    report_setup_figures before_post_route_$mode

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
    # margin. The functional session reads the reroute's extraction for the
    # nets that the shift session changed as well, pins that they no longer
    # have and all; those nets carry shift paths, which the functional mode
    # does not time.
    estimate_parasitics -placement
    foreach corner {SS FF} {
        read_spef -corner $corner $out/7_2_route.spef
    }
    # Shift hold at the fast corner is short from scan_in into the
    # partitions' scan inputs, where the partition's own clock latency
    # stands behind the pin (scan_in[18] into u_port2/scan_in[2]). The ECO
    # round's shift session left +8.0 ps there on its own database and the
    # reroute -19.6 ps (run r33). With a margin of 10 ps this session read
    # +10.1 ps on its estimate, and the final stage -16.6 ps on the routed
    # database, with the partition's clock 10.6 ps later at its pin (run
    # r34a). With a margin of 35 ps on every shift endpoint the repair had
    # legalized 3,316 cells when it was stopped, so the margin stays 10 ps,
    # and in this session the partitions' clock pins take the shift SDC's
    # 10 ps of hold uncertainty and 25 ps more. Shift setup has over 5 ns
    # of slack.
    set post_slew_margin  10
    set post_setup_margin 10.0
    set post_shift_hold_margin 10.0
    set post_partition_hold_uncertainty [expr {10.0 + 25.0}]
    # repair_design buffers a net on its Steiner estimate, which knows no
    # detour. On the rerouted top of run r33 it left 20 of the 100 loads of
    # net10788, driven by one BUFx24 across the die, and the far end of the
    # 160 um net into wire16808/A over the 320 ps slew limit on their
    # extraction, at up to 338.9 ps. In this session a fanout limit of 64
    # splits the nets of more loads (19 nets on that database, in a scratch
    # session, which then left wire16808/A alone over the limit), and a
    # load still over the limit takes a buffer halfway from its driver.
    set post_max_fanout 64
    set post_slew_buffer BUFx4f_ASAP7_75t_R
    if {$mode eq "shift"} {
        set partition_clock_pins [get_pins u_port*/scan_clk]
        if {[llength $partition_clock_pins] != 4} {
            error "found [llength $partition_clock_pins] partition scan_clk pins, not 4"
        }
        set_clock_uncertainty -hold $post_partition_hold_uncertainty $partition_clock_pins
        repair_timing -hold -hold_margin $post_shift_hold_margin
    } else {
        set_max_fanout $post_max_fanout [current_design]
        repair_design -slew_margin $post_slew_margin -cap_margin $post_slew_margin
        set slew_buffers 0
        foreach pin [slew_violators] {
            set iterm [sta::sta_to_db_pin [get_pins $pin]]
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                error "the net of $pin, over the slew limit, has no driving cell"
            }
            lassign [iterm_place $iterm] x y
            lassign [iterm_place $driver] dx dy
            insert_buffer -buffer_cell $post_slew_buffer -load_pins [get_pins $pin] \
                -location [list [expr {($x + $dx) / 2.0}] [expr {($y + $dy) / 2.0}]] \
                -buffer_name post_route_slew
            incr slew_buffers
        }
        flow_figure post_route_slew_buffers $slew_buffers
        repair_timing -setup -setup_margin $post_setup_margin
        repair_timing -hold -hold_margin $routed_hold_margin
    }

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
    flow_figure post_route_${mode}_changed_cells $changed_cells
    flow_figure post_route_${mode}_nets_rerouted [dict size $touched]
    global_route -end_incremental -congestion_report_file $reports/7_3_eco_${mode}_congestion.rpt

    if {$mode eq "shift"} {
        report_setup_figures after_post_route_shift_estimate
        write_db $out/7_3_eco_shift.odb
        file copy -force $out/7_2_route.spef $out/7_3_eco_shift.spef
    } else {
        # The route covers the nets of both sessions: every signal net of
        # two pins or more that has no wire.
        set unrouted 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                incr unrouted
            }
        }
        flow_figure post_route_nets_unrouted $unrouted
        if {$unrouted == 0} {
            post_route_detail_and_write 0
        } else {
            # The nets of the core_clk trunk and H-tree, the only ones on a
            # non-default rule, lose their wires as well and are routed
            # again from their guides with the changed nets.
            # Left in place, the route in place of run r33 cut two of them;
            # encoded FIXED, as in run r34, they stayed whole, but the
            # router's rule checker passes over FIXED wires, and six new
            # wires beside them came out closer than the 72 nm that the
            # LEF's spacing table asks beside a wire as wide as the trunk's
            # (M6 spacing at sign-off). Routed by the router, they are held
            # to their rule and the others to them, as in the full reroute
            # before this round.
            set trunk_nets {}
            foreach net [$block getNets] {
                if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
                if {![regexp {^core_clk_} [$net getName]]} {
                    error "net [$net getName] has a non-default rule but is no trunk net"
                }
                if {[llength [$net getGuides]] == 0} {
                    error "trunk net [$net getName] has no global route guides to be routed again on"
                }
                odb::dbWire_destroy [$net getWire]
                lappend trunk_nets [$net getName]
            }
            if {![llength $trunk_nets]} {
                error "found no routed trunk net on a non-default rule"
            }
            flow_figure post_route_trunk_nets_rerouted [llength $trunk_nets]
            write_db $out/7_3_eco_repaired.odb
            post_route_detail_and_write
        }
    }
}
