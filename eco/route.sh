#!/bin/sh
# Routes the ECO's changed nets: runs eco/route.tcl (the command given) in a new session each time, at most three
# times, while a session ends at pin access (DRT-1231) with new pins listed in FLOW_BUILD/eco_route_access.txt.
# Each attempt logs to FLOW_BUILD/eco_route_N.log; any other failure ends the stage.
set -u
access="$FLOW_BUILD/eco_route_access.txt"
rm -f "$access"
for attempt in 1 2 3; do
    log="$FLOW_BUILD/eco_route_$attempt.log"
    if "$@" > "$log" 2>&1; then
        grep "^eco:" "$log"
        exit 0
    fi
    # The flow's routing sessions crashed (signal 11 in the router's destructor, under jemalloc) as they ended, after
    # their database had been written (flow/hold_route.sh). A session that reports its database written has done its
    # work.
    if grep -q "^eco: routed database written" "$log" && [ -s "$FLOW_BUILD/eco.odb" ]; then
        grep "^eco:" "$log"
        echo "eco route: the session failed as it ended, after writing its database (eco_route_$attempt.log)"
        exit 0
    fi
    if ! grep -q "^eco: pin access:" "$log"; then
        tail -20 "$log"
        echo "eco route: attempt $attempt failed"
        exit 1
    fi
    grep "^eco: pin access:" "$log"
done
echo "eco route: three attempts ended at pin access"
exit 1
