#!/bin/sh
# ============================================================================
# post_route.sh  The top's 7_3_eco stage: repair and route in place, or on
# the guides if the route in place stops (see post_route.tcl)
# ============================================================================
# Run: env BLOCK=cad_top flow/cad_top/post_route.sh OPENROAD_COMMAND...
repaired=${FLOW_OUT:-build/cad_top}/7_3_eco_repaired.odb
rm -f "$repaired"
if "$@" flow/cad_top/post_route.tcl; then
    exit 0
fi
if [ ! -f "$repaired" ]; then
    echo "post_route.sh: the repair session failed before its repaired database" >&2
    exit 1
fi
echo "post_route.sh: the route in place stopped; routing every net on its guides"
POST_ROUTE_FULL=1 "$@" flow/cad_top/post_route.tcl
