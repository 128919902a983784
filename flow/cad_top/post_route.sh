#!/bin/bash
# ============================================================================
# post_route.sh  The top's 7_3_eco stage: hold repair in shift mode, then
# repair in functional mode and route in place; if the router stops on pins
# without an access point (DRT-1231), route in place again with those pins'
# nets taken up too, at most twice; if it still stops, route every net on
# its guides (see post_route.tcl)
# ============================================================================
# Run: env BLOCK=cad_top flow/cad_top/post_route.sh OPENROAD_COMMAND...
set -o pipefail -f
out=${FLOW_OUT:-build/cad_top}
repaired=$out/7_3_eco_repaired.odb
rm -f "$repaired" "$out"/7_3_eco_shift.* "$out"/7_3_eco_session*.log

# session N [ENV...]: one OpenROAD session of post_route.tcl, its output
# also kept in 7_3_eco_sessionN.log
session() {
    local n=$1
    shift
    env "$@" "${command[@]}" flow/cad_top/post_route.tcl 2>&1 | tee "$out/7_3_eco_session$n.log"
}

# The pins that a session's router found without an access point.
access_pins() {
    sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$1" | sort -u
}

command=("$@")
if ! session 0 POST_ROUTE_MODE=shift; then
    echo "post_route.sh: the shift session failed" >&2
    exit 1
fi
if session 1; then
    exit 0
fi
if [ ! -f "$repaired" ]; then
    echo "post_route.sh: the repair session failed before its repaired database" >&2
    exit 1
fi
pins=""
for n in 2 3; do
    new=$(access_pins "$out/7_3_eco_session$((n - 1)).log" | grep -v -x -F -f <(printf '%s\n' $pins))
    if [ -z "$new" ]; then
        break
    fi
    pins=$(printf '%s\n' $pins $new | sort -u | tr '\n' ' ')
    echo "post_route.sh: routing in place again with the nets on: $pins"
    if session "$n" POST_ROUTE_PINS="$pins"; then
        exit 0
    fi
done
echo "post_route.sh: the route in place stopped; routing every net on its guides"
session 4 POST_ROUTE_FULL=1
