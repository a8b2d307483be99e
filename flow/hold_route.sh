#!/bin/sh
# Routes the hold stage's changes: runs flow/hold_route.tcl (the command given) in a new session each time, at most
# three times, while a session ends at pin access (DRT-1231) with new pins listed in FLOW_BUILD/hold_route_access.txt
# (by the session, or from the router's message where the session died after it) or takes signal 11 before it has
# written its database.
# Each attempt logs to FLOW_BUILD/hold_route_N.log; any other failure ends the stage.
set -u
access="$FLOW_BUILD/hold_route_access.txt"

# Pins listed by an earlier run of the stage on the same inputs are kept, since its sessions would meet them again:
# in the build of signoff-11 a new run met the first pin of the one before. The route stage's stamp holds the hashes
# of its inputs.
stamp="$FLOW_BUILD/route.stamp"
if [ ! -s "$stamp" ]; then
    echo "hold_route: $stamp is missing, so the pins listed by earlier runs cannot be matched to their inputs"
    exit 1
fi
key=$(md5sum < "$stamp" | cut -d' ' -f1)
if [ -s "$access" ] && [ "$(cat "$access.key" 2>/dev/null)" = "$key" ]; then
    echo "hold_route: pins without an access point listed by an earlier run on the same inputs, kept: $(sort -u "$access" | wc -l)"
else
    rm -f "$access"
fi
echo "$key" > "$access.key"
for attempt in 1 2 3; do
    log="$FLOW_BUILD/hold_route_$attempt.log"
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
        grep "^hold:" "$log"
        exit 0
    fi
    # In the build of f4224b7 the routing session crashed (signal 11 in the router's destructor, under jemalloc) as
    # it ended, after its database had been written. A session that reports its database written has done its work.
    if grep -q "^hold: routed database written" "$log" && [ -s "$FLOW_BUILD/route_unfilled.odb" ]; then
        grep "^hold:" "$log"
        echo "hold_route: the session failed as it ended, after writing its database (hold_route_$attempt.log)"
        exit 0
    fi
    if grep -q "^hold: pin access:" "$log"; then
        grep "^hold: pin access:" "$log"
        continue
    fi
    # A session can also die after the router has named a pin without an access point and before it has listed it
    # (in the build of signoff-11 the kernel killed it for memory there): the pin is listed from the router's message.
    pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
    if [ -n "$pins" ]; then
        printf '%s\n' "$pins" >> "$access"
        printf 'hold: pin access: %s has no access point (from the router'"'"'s message; the session ended with %s)\n' "$pins" "$status"
        continue
    fi
    # Under jemalloc a session has also failed at random before it routed: signal 11 as it started (the ECO of
    # e1b376e) or before its first pass, and a corrupted object while it read the constraints (the build of
    # 7fef7dd). Nothing is written before the routing ends, so a session that had not begun to route is run again.
    if grep -q "^Signal 11 received" "$log" || ! grep -q "^route: pass\|Start detail routing\|DRT-0194" "$log"; then
        tail -3 "$log"
        echo "hold_route: attempt $attempt failed before it routed; a new session starts"
        continue
    fi
    tail -20 "$log"
    echo "hold_route: attempt $attempt failed"
    exit 1
done
echo "hold_route: three attempts ended without a routed database"
exit 1
