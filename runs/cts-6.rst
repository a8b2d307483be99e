Clock tree on place-12, stopped in repair
=========================================

The clock-tree stage ran on place-12's placed database (RTL of 9cbef51), with setup repair on the worst path for at
most 3,000 moves. With the clock propagated, setup at SS before repair was::

    [INFO RSZ-0099] Repairing 1 out of 11769 (0.00%) violating endpoints...
       0* | ... | -216.633 |   -54074.6 | -1126922.5 |  11769 | u_half0.head_wait_mask\[308\]$_DF...

The heads' gate enables no longer lead (cts-5: -267.2 ps at a gate enable). The miss is 106.5 ps larger than the
placement's with an ideal clock: the held copy and C1's registers hang on the register tree while each head's fields
hang behind its two clock gates, and the tree's skew between them adds to C1's path.

After 25 minutes the repair had printed no further line. A stack sample showed it in the timer's search for arrival
and required times, which it runs again after every move with the clock propagated. The stage was stopped. Run cts-7
repeated it with at most 300 setup moves and was stopped after 15 minutes with no line printed either, where
placement makes 3,000 moves in five. Run cts-8 makes no setup move after the tree, at global routing or in the routed
swap (each limit is a setting of the flow, zero for this build), so that the route of place-12 ends within the
session, and repairs hold in full.
