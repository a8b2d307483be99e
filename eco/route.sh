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
    if ! grep -q "^eco: pin access:" "$log"; then
        tail -20 "$log"
        echo "eco route: attempt $attempt failed"
        exit 1
    fi
    grep "^eco: pin access:" "$log"
done
echo "eco route: three attempts ended at pin access"
exit 1
