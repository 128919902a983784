# ============================================================================
# global_route.tcl  Top global route with a wider legalizer search
# ============================================================================

# Under congestion at the partitions' south edges the router can take a
# register bus net from one partition round it, up the channels and over
# the three rows above it, and the routed repair then puts repeaters there.
# Those rows are full, and the nearest free sites lie in a channel, beyond
# the legalizer's default search of 27 um (run r32: 3 repeaters 58 um
# away).
rename detailed_placement kit_detailed_placement
proc detailed_placement {args} {
    kit_detailed_placement -max_displacement {150 60} {*}$args
}

source flow/lib/global_route.tcl
