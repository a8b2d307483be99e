Clock tree on place-11, stopped in repair
=========================================

The clock-tree stage ran on the placed database of place-11 (RTL of cb5a2b3) with the fix of the stage's fault
(commit 0aabffc: the idle scan-hop buffers are removed through the resizer's own remove_buffers, since a buffer
deleted in the database stayed in the resizer's driver list and repair_design then read its freed output pin). The
tree, the SRAM clock buffers, the chain restitch and repair_design ran through::

    cts: 17009 of 20170 scan hops stay on one leaf; 19 buffers of the old hops removed

With the clock propagated, setup at SS before repair was::

    [INFO RSZ-0094] Found 11820 endpoints with setup violations.
       0* | ... | -267.185 |   -87243.6 | -1518429.8 |  11820 | u_half0.u_heads.g_warp\[6\].u_gate.u_icg/ENA

The worst endpoint is the enable of a head's clock gate, 123 ps worse than the worst path of the placement with an
ideal clock. A gate's enable is timed against the gate's own clock pin, which the tree reaches ahead of the 470
flip-flops behind it, and the enable of the side-written fields waited on C1's stall and on the transfer's decision
into the side port. The RTL change of place-12 opens that gate from flip-flops alone.

The stage was stopped twice in repair. Its first form repaired every failing endpoint (``-repair_tns 100``) and had not
finished its first pass after over 20 minutes; the flow now repairs the worst path for at most 3,000 moves after the
tree, at global routing and in the routed swap, as placement already did. The second run, with that change, was
stopped when place-12's placement came in ahead of it. No figure after repair was taken.
