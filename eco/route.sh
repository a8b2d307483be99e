#!/bin/sh
# Routes the ECO's changed nets: runs eco/route.tcl (the command given) in a new session each time, at most three
# times, while a session ends at pin access (DRT-1231) with new pins listed in FLOW_BUILD/eco_route_access.txt.
# A session that takes signal 11 before it has written its database is run again as well.
# Each attempt logs to FLOW_BUILD/eco_route_N.log; any other failure ends the stage.
set -u
access="$FLOW_BUILD/eco_route_access.txt"
rm -f "$access"
for attempt in 1 2 3; do
    log="$FLOW_BUILD/eco_route_$attempt.log"
    # A session can take signal 11 and then hang while it prints the stack, under jemalloc: as it started in the
    # ECO of e1b376e and before routing in the build of 7fef7dd. It is stopped a minute after the signal.
    "$@" > "$log" 2>&1 &
    pid=$!
    while kill -0 $pid 2>/dev/null; do
        if grep -q "^Signal 11 received" "$log"; then
            sleep 60
            kill $pid 2>/dev/null
            break
        fi
        sleep 10
    done
    wait $pid
    status=$?
    if [ $status -eq 0 ]; then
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
    if grep -q "^eco: pin access:" "$log"; then
        grep "^eco: pin access:" "$log"
        continue
    fi
    # Under jemalloc a session has also failed at random before it routed: signal 11 as it started (the ECO of
    # e1b376e) or before its first pass, and a corrupted object while it read the constraints (the build of
    # 7fef7dd). Nothing is written before the routing ends, so a session that had not begun to route is run again.
    if grep -q "^Signal 11 received" "$log" || ! grep -q "^route: pass\|Start detail routing\|DRT-0194" "$log"; then
        tail -3 "$log"
        echo "eco route: attempt $attempt failed before it routed; a new session starts"
        continue
    fi
    tail -20 "$log"
    echo "eco route: attempt $attempt failed"
    exit 1
done
echo "eco route: three attempts ended without a routed database"
exit 1
