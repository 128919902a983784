# ============================================================================
# eco_route.tcl  Detailed routing and fill after the repair round
# ============================================================================

source flow/lib/stage.tcl
source flow/lib/outputs.tcl

load_stage 7_1_eco
set_routing_layers -signal $signal_layers -clock $clock_layers

# If the router stops on a pin without access point (DRT-1231), the wires
# of the nets that the repair marked in its far halo are taken away, with
# those of every net on the named cell, and the nets are routed again. In
# run r19 the far halo alone did not reach the named cell, and the router
# stopped on the same pin again.
proc route_eco {} {
    global reports
    detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
proc unroute_cell_nets {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "the router named no cell of the design: $name"
    }
    set destroyed 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return $destroyed
}
set attempts 0
while {[catch route_eco message]} {
    if {![string match *DRT-1231* $message] || [incr attempts] > 3} {
        error $message
    }
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        set mark [odb::dbBoolProperty_find $net eco_far]
        if {$mark ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    if {[regexp {Pin (\S+)/[^/\s]+ does not have access point} $message -> cell]} {
        incr destroyed [unroute_cell_nets [string map {\\ {}} $cell]]
    }
    flow_figure eco_far_nets_unrouted $destroyed
}
set markers [detailed_route_num_drvs]
flow_figure eco_router_violations $markers
if {$markers > 0} {
    write_db $out/7_eco_failed.odb
    error "the ECO route left $markers violations, listed in $reports/7_eco_drc.rpt"
}
filler_placement $fill_cells
global_connect
check_supplies

write_outputs 7_final
